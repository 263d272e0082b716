full-01: first complete sign-off run
====================================

``signoff run signoff/pge.toml`` at commit 84006e3 on the route-01 database (its clock buffers renamed, see route-01),
ten cores, 19 minutes. Verdict::

    SIGNOFF FAIL pge (not signed off): 25 passed; failed: drc, slack, clocks, electrical, record;
    not applicable: frozen, antenna, levels, faults

Passed: lock, rebuilt, size, placement, structure, design, crossings, grid, equiv, bench, coverage, parasitics, macros,
corners, lvs, exceptions, constrained, sdc, routing, power, gatesim, ir, mutants, rtl, goals. The failures::

    FAIL  slack  setup/func/SS: -0.083904 ns, u_datapath.u_xpose.beat_mask[0]_reg/QN to
                 u_datapath.u_mask.masked_data[121]_reg/D; 83 of 19519 endpoints miss, by 1.181 ns in all
                 hold/func/FF: -0.020802 ns, u_datapath.u_xpose.u_staging.block_q[578]_reg/QN to
                 u_datapath.u_xpose.u_staging.block_q[2610]_reg/SI; 179 of 19465 endpoints miss
    FAIL  electrical  slew/func/SS: 541 pins over; worst _66567_/SE 1.325 ns (at most 0.32)
    FAIL  clocks  slew/func/TT: 148.71 ps (at most 60), u_datapath.u_xpose.u_staging.block_q[600]_reg/CLK;
                  1319 of 8978 pins over
    FAIL  drc    rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer multiple of its minimum width'
                 at (73.15, 71.92) in pge, (72.96, 71.92) in pge; stock blocks have none
    ERROR record runs/signoff.csv has no row for pge

.. list-table::
   :header-rows: 1

   * - figure
     - full-01
     - target
   * - setup slack at SS
     - -83.9 ps
     - 0
   * - hold slack at FF
     - -20.8 ps
     - 0
   * - clock insertion (clock_latency_ns)
     - 342 ps
     - 350 ps
   * - clock skew (clock_skew_ns)
     - 111 ps
     - 80 ps
   * - clock pin slew at TT
     - 148.7 ps
     - 60 ps
   * - static IR drop, worst rail
     - 1.12%
     - 2%
   * - power in the workload window
     - 116.2 mW
     -
   * - router violations, LVS
     - 0, pass
     - 0, pass
   * - DRC markers beyond the stock rules
     - 2 (M4.W.3)
     - 0
   * - utilization (cells, taps and SRAMs over the core)
     - 66.4%
     -
   * - cells
     - 44,790
     -

Diagnosis. The flow's own report on the same layout read +93.6 ps of setup and 47 ps of clock slew at TT, with OpenRCX
and the platform's rules. Sign-off's extraction reads the clock nets far heavier, so the tree that looked met is not:
its leaf nets into the staging blocks are long and lightly buffered, and the mask-select fan-out (``beat_mask[0]``, about
38 loads after repair) that was 79 ps short at global route is short again. The electrical misses are the scan enable
net, which stitching added after the last design repair, so it was never buffered. Hold misses sit on the staging's scan
paths and the SRAM inputs; the flow has no hold repair after routing.

Next: judge the tree with sign-off's extraction (or a wire RC that matches it) rather than the flow's, buffer scan_en
after stitching, register the mask select per bank of the AND stage in the RTL, add hold repair on extracted parasitics
with an incremental route, and remove the two M4 width markers. Each miss is listed in ``signoff/pending``.
