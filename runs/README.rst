Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps, SS)
     - TNS (ps, SS)
     - hold (ps, FF)
     - overflow
     - DRC
     - cell area (um2)
   * - model-01
     - c94f4b1
     - protocol models
     -
     -
     -
     -
     -
     -
   * - function-01
     - 16ab4b5
     - bench, coverage, mutants on RTL
     -
     -
     -
     -
     -
     -
   * - place-01
     - 9d2b31b
     - placement, ideal clock
     - +1.0
     - 0
     - -3.6
     - not routed
     - not routed
     - 6,759
   * - route-01
     - 84006e3
     - GDS (flow's extraction)
     - +93.6
     - 0
     - -21.3
     - 0
     - 0 (router)
     - 7,341
   * - full-01
     - 84006e3
     - complete sign-off run, FAIL
     - -83.9
     - -1,181
     - -20.8
     - 0
     - 2
     - 7,341

   * - route-02
     - fffb619
     - GDS, one post-route repair round
     - -43.0
     - -1,343
     - +4.5
     - 0
     - 0 (router)
     - 7,776
   * - full-02
     - 5e81f65
     - complete sign-off run, FAIL (stale pending rows), slack and electrical open
     - -43.0
     - -1,343
     - +6.3
     - 0
     - 0
     - 7,776
   * - route-03
     - 5e81f65
     - GDS, two post-route repair rounds on route-02
     - -18.6
     - -106
     - +5.0
     - 0
     - 0 (router)
     - 7,786
   * - full-03
     - 5e81f65
     - complete sign-off run, OPEN (slack, electrical)
     - -18.6
     - -106
     - +6.4
     - 0
     - 0
     - 7,786
   * - function-a1
     - 16147af
     - A1 bench, coverage, mutants on the patched RTL
     -
     -
     -
     -
     -
     -
   * - full-04
     - 230bb6d
     - complete sign-off run from an empty build folder, FAIL (rtl); clock targets met
     - +11.4
     - 0
     - +5.2
     - 0
     - 0
     - 7,827
   * - a1-01
     - see its record
     - A1 on the full-04 database, sign-off run, FAIL (slack, electrical, frozen; workload stalls)
     - -158.5
     - -33,016
     - +5.6
     - 0
     - 0 (router)
     - 7,827
   * - trial-16
     - not landed
     - global route only: a select copy per segment and a 30 ps margin, not carried on
     - -97.4 (estimate)
     - -2,356
     - -1.1
     - 0
     - not routed
     - not read
   * - full-05
     - 6581332, 9b50433
     - complete sign-off run from an empty build folder; the command's checks all pass (its verdict FAIL only on the
       stale rtl row); own clock check fails on skew
     - +10.6
     - 0
     - +0.1
     - 0
     - 0
     - 7,991
   * - a1-02
     - 9b50433
     - A1 on the full-05 database, sign-off run, FAIL (slack, frozen open); function passes
     - -99.6
     - -18,565
     - +5.7
     - 0
     - 0
     - 7,991
   * - full-06
     - f622cac, 44221f9
     - full-05 with the clock balance stage; complete sign-off run, SIGNOFF PASS, every own check passes
     - +13.4
     - 0
     - +5.1
     - 0
     - 0
     - 7,994
   * - a1-03
     - 44221f9
     - A1 on the full-06 database, SIGNOFF OPEN (slack, frozen); base-layer check fails on M1 slivers
     - -71.3
     - -9,714
     - +5.1
     - 0
     - 0
     - 7,994
   * - full-07
     - eabc9e4
     - release 1.0: one ``make signoff`` from an empty build folder; SIGNOFF PASS, ``--release`` PASS, every own check
       passes; placed, routed and final databases equal to full-05's and full-06's
     - +13.4
     - 0
     - +5.1
     - 0
     - 0
     - 7,994
   * - a1-04
     - eabc9e4
     - A1 in the release run, SIGNOFF OPEN (slack, frozen), ``--release`` FAIL; base-layer check fails on M1 slivers
     - -71.3
     - -9,714
     - +5.1
     - 0
     - 0
     - 7,994
   * - a1-05
     - 590f7e4
     - A1 with change 1 on a spare register and the route on landing copies; SIGNOFF FAIL on the routing check alone
       (cells left pointing at the landing copies' access points); base layers: 6 M1 slivers
     - +12.0
     - 0
     - +5.1
     - 0
     - 0
     - 7,994
   * - a1-06
     - 6919032
     - a1-05 with the access points found again; SIGNOFF OPEN (frozen), every other check passes; base layers: 6 M1
       slivers
     - +12.0
     - 0
     - +5.1
     - 0
     - 0
     - 7,994
   * - a1-07
     - 5df05e8
     - A1 routed in passes (two were needed); SIGNOFF OPEN (frozen, 63 new VIA12s, a fault of the check), every other
       check passes; base layers equal to A0's
     - +12.0
     - 0
     - +5.1
     - 0
     - 0
     - 7,994
   * - full-08
     - f951998
     - one ``make signoff`` from an empty build folder after the placement split and the shared clock walk; SIGNOFF
       PASS, every own check passes; placed, routed and final databases equal to full-07's (MD5)
     - +13.4
     - 0
     - +5.1
     - 0
     - 0
     - 7,994
   * - a1-08
     - f951998
     - A1 in full-08: route passes and final database equal to a1-07's (MD5); SIGNOFF OPEN (frozen, 63 new VIA12s, the ``tool:`` row), every other check
       passes; base layers equal to A0's; ``make signoff`` exit status 0
     - +12.0
     - 0
     - +5.1
     - 0
     - 0
     - 7,994
   * - soak-01
     - 0e5efb6, 0f78e2d
     - bench runs with 500 more seeds on A0 and A1, 6,000 each: all pass after the fix of the tile-to-output
       definition (first soak: one miss, ``core_reset`` seed 1028)
     -
     -
     -
     -
     -
     -
   * - readback-01
     - a660606, 1d422cb
     - RTL and bench: strip 0 of the due tile built while the tile before drains; every read-back race tile 8 cycles
       (before: up to 23), bench 16 of 16 on A0 and A1, rate and start-up pause unchanged up to the full-rate latency
     -
     -
     -
     -
     -
     -
   * - full-09
     - a660606
     - A0 on the new RTL with release 1.0's flow, from an empty build folder: -216.9 ps after detailed route; the first
       repair round stopped on GRT-0703; without buffer removal (f99405e) it ran through and reached -135.4 ps; not
       signed off
     - -135.4
     - -1,421
     - +4.8
     - 0
     - 0 (router)
     - 8,204
   * - full-10
     - 4077161, 1c749f6
     - A0 on the new RTL with M6 and M7 derated by 0.10 in global route, and router markers cleared in sessions of
       their own after each repair round: global route +2.5 ps, detailed route -26.1 ps, final +9.5 ps; SIGNOFF
       PASS
     - +9.5
     - 0
     - +0.7
     - 0
     - 0 (router)
     - 8,135
   * - a1-09
     - 1c749f6
     - A1 rebuilt on full-10's A0 in the same ``make signoff``: M1 and cells equal to A0's, one routing pass; setup
       missed on change 1's credit path and one slew miss on a staging enable; not signed off
     - -25.8
     - -98.1
     - +0.7
     - 0
     - 0 (router)
     - 8,135

   * - a1-10
     - 6ed267b
     - A1 rebuilt on full-10's A0 with change 1's count test in one spare cluster, ``beats_passed[3]`` tapped beside
       its register, ``dp_idle`` read from A0's copy and relays by total wire: M1 and cells equal to A0's, one routing
       pass; SIGNOFF OPEN on the frozen M1 count alone (``tool:`` row)
     - +9.2
     - 0
     - +0.7
     - 0
     - 0 (router)
     - 8,135

A dash means the figure does not apply to the run. Each run that decided something has its record beside this table.

``signoff.csv`` holds the figures of the last sign-off run of each configuration made with ``RECORD=--record`` (``pge``
from full-10, ``pge_a1`` from a1-10); it is written by the sign-off command (``signoff run --record``), and later runs
are held within 2% of it.
