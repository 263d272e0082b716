full-08: A0 and A1 rebuilt at f951998 from an empty build folder
==================================================================

``make signoff RECORD=--record THREADS=8`` at f951998, in a fresh clone whose build folder was empty, started
2026-12-26 22:06. Since release 1.0 (eabc9e4) the placement stage had been split in two stamped stages with the same
commands (a061123), the A1 route had gained its passes (5df05e8), and the clock report and the clock balance stage
had come to share one clock network walk (``flow/clock_walk.tcl``, f951998). The run was to show that the committed
files still rebuild the release, and it ran beside the seed soak (soak-01) and a CI rehearsal, so its stages took a
little longer than in full-07.

A0
--

Every database that was compared is byte for byte the release's (MD5, against full-07's build folder):

.. list-table::
   :header-rows: 1

   * - database
     - ended (h:mm after the start)
     - MD5 equal to full-07's
   * - ``4_place.odb`` (after the split placement stages)
     - 0:18
     - yes
   * - ``5_cts.odb``
     - 0:29
     - yes
   * - ``6_1_groute.odb``
     - 0:44
     - yes
   * - ``6_2_droute.odb``
     - 1:41
     - yes
   * - ``6_3_eco.odb``, ``6_3_slew.odb``
     - 2:37
     - yes
   * - ``6_3_clock_edit.odb`` (clock balance with the shared walk; its tap table is the same file)
     - 3:03
     - yes
   * - ``6_3_clock.odb``, ``6_final.odb`` (``afc29bb1...``), ``6_final.v``, ``6_final.def``
     - 3:31
     - yes

The GDS differs from the release's in 1,464 bytes of its header and structure dates; KLayout's layout comparison
finds the two equal in every cell and shape.

The sign-off command, on that database::

    SIGNOFF PASS pge: 29 passed; not applicable: frozen, antenna, levels, faults, record

with full-07's figures: setup +13.4 ps at SS, hold +5.1 ps at FF, clock-pin slew 59.768 ps of 60 at TT, IR drop 1.19%
on VSS, 124.6 mW, 41,014 cells at synthesis. It rewrote the ``pge`` rows of ``runs/signoff.csv`` with the same
figures, so the file did not change. The floorplan check and both planted cases, the clock check in both modes at
three corners (SS 335.5 / 260.0 / 75.5 ps latest, earliest, skew), SLVT 8.82%, spares (0.47 to 1.11% a region), the
scan flush of all 8 chains, every planted fault, the four-state check and its fault, and the views all passed as in
full-07. ``--release`` was not run again, since the database is the release's.

A1
--

Beside A0's sign-off, ``make a1`` rebuilt A1 on this A0 database. The plan is a1-07's, and both route passes came
out byte for byte as in a1-07: pass 1 routed 66 nets and left one net whose landing past a pin differs (``net15800``),
pass 2 routed it again and left none. ``6_a1_route_1.odb``, ``6_a1_route_2.odb``, A1's ``6_final.odb``
(``be94ea0e...``), its netlist and its synthesis netlist have a1-07's MD5. The comparison, which now also sorts the
new V1 landings (7526539), reports 109 new landings: 81 inside pins that A0 reached elsewhere and 28 on the outputs of
the used spare gates, none reaching past its pin.

A1's sign-off::

    SIGNOFF OPEN pge_a1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults,
    record

    OPEN  frozen  layer/M1: 63 changes (the tool: row of signoff/pending)

with a1-07's figures: setup +12.0 ps at SS, hold +5.1 ps at FF, 110.2 mW, 40,957 cells at synthesis. It rewrote the
``pge_a1`` rows of ``runs/signoff.csv`` with the same figures. A1's own checks passed as in a1-07: the clock check in both modes at three corners, SLVT
8.82%, the spares record (32 used), the scan flush through all 8 chains, every planted fault of A1's set, the
four-state check on the patched RTL, and the base layers (``tests/base_layers.py``: 11 layers compared, 0 differ).

The whole ``make signoff`` exited with status 0 after 5 h 18 min (full-07: 4 h 35 min, without the soak and CI runs
beside it), with 25.9 GB as its largest process.

Open
----

A1 stays at SIGNOFF OPEN on the frozen count of new VIA12s (the ``tool:`` row). ``--release`` was not run on either
revision in this run.
