full-02: sign-off run on route-02
=================================

``make signoff THREADS=10 RECORD=--record`` at commit 5e81f65 on the route-02 database (built at fffb619 with the
post-route stage of 25cab2b, one round), 23 minutes for the command and about 15 for the own checks. Verdict::

    SIGNOFF FAIL pge (not signed off): 25 passed; failed: drc, clocks, record; open: slack, electrical;
    not applicable: frozen, antenna, levels, faults

The three failures are pending rows under which nothing failed any more: the clock pin slew (now 58.1 ps at TT against
60), the M4.W.3 markers (none) and the record (written by this run, 17 figures in ``runs/signoff.csv``). The rows were
removed after this run. Still open::

    OPEN  slack       setup/func/SS: -0.043005 ns, u_datapath.u_xpose.drain_beat[1]_reg/QN to
                      u_datapath.u_xpose.beat_data[229]_reg/D; 97 of 21586 endpoints miss, by 1.343 ns in all
    OPEN  electrical  slew/func/SS: 32 pins over; worst u_datapath.u_xpose.u_staging.g_row[13].g_column[6]
                      .u_block.g_row[1].u_gate.u_cell/SE 0.3495 ns (at most 0.32)

Hold passes at every corner (worst +6.3 ps at FF), and so do port skew (45.6 ps of 50 at SS), DRC (0 markers beyond
the stock rules), LVS, routing, power (123.4 mW in the workload window), IR drop (1.22%), gate-level simulation,
equivalence, crossings, coverage (98.2% of lines, 98.0% of branches) and mutants (30 of 30, 19 of 20 in control).

Own checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan (utilization 47.8% at floorplan, pin channels, SRAM orientation), and its mirrored-SRAM case
     - pass; the case fails as it should
   * - clock insertion, at most 350 ps, every mode and corner, on sign-off's SPEF
     - FAIL at SS: 405.7 ps (TT 319.7, FF 276.1)
   * - clock skew, at most 80 ps
     - FAIL: 108.8 ps at SS, 88.5 at TT, 80.7 at FF
   * - SLVT at most 25% of cells
     - pass, 8.55% of 47,804
   * - spare cells and spare flip-flops on ungated leaves
     - pass, 84 spare flip-flops, all on chains
   * - scan flush of the final netlist
     - pass, 8 chains of 99 to 1,269 flip-flops
   * - planted faults, one for each check
     - each caught
   * - four-state reset check
     - pass

Die and core: 212.544 x 142.560 um (30,300 um2) and 208.224 x 138.240 um, from the 48% rule on the frozen RTL.
