route-03: post-route repair in two rounds
=========================================

``make final`` at commit 5e81f65, six threads, in a separate checkout whose ``build/pge`` was a copy of route-02's up
to detailed routing, so that only the post-route stage and the final stage ran again (stage hashes equal). The routed
database is route-02's; each round reads the previous extraction, sets placement estimates for the nets it changes,
and repairs setup with a 10 ps margin.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS at SS (ps, extracted)
     - hold at FF (ps)
     - slew misses
     - change
   * - routed (route-02)
     - -55.2 / -2,425
     - +2.8
     - 162
     -
   * - round 1
     - -23.6 / -225 after it
     - +4.8
     - 36
     - 52 cells added, 220 resized or moved, 577 nets routed again in 29 min (one restart on DRT-1231), markers 0
   * - round 2
     - -18.6 / -106 after it
     - +5.0
     - about 30
     - 6 cells added, 41 resized or moved, 122 nets routed again in 22 min, markers 0
   * - 6_final
     - -18.6 / -106
     - +5.0
     -
     - 47,832 cells, 7,786 um2, GDS written

Each round's repair reported about +10 ps on its estimate and the next extraction read 20 to 30 ps less: the placement
estimate of a resized net still misses the vias and detours of its real route. The remaining setup misses are the
staging's column-select paths from ``drain_beat`` to ``beat_data``. The slew misses are staging clock-gate SE pins at
the far ends of the ``scan_en`` tree (351 ps against 320 at worst), which ``repair_design`` in the repair session does
not count as misses.

The clock tree is route-02's: 405.6 ps of insertion and 108.9 ps of skew at SS in the flow's own report.
