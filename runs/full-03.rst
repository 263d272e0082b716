full-03: sign-off run on route-03
=================================

``make signoff THREADS=12 RECORD=--record`` at commit 5e81f65 (pending list of this record's commit) on the route-03
database, about 25 minutes for the command and 15 for the own checks. Verdict::

    SIGNOFF OPEN pge (not signed off): 27 passed; open: slack, electrical;
    not applicable: frozen, antenna, levels, faults, record

Open, both in ``signoff/pending``::

    OPEN  slack       setup/func/SS: -0.01857 ns, u_datapath.u_xpose.u_staging.read_transpose_reg/QN to
                      u_datapath.u_xpose.beat_data[51]_reg/D; 11 of 21586 endpoints miss, by 0.1058 ns in all
    OPEN  electrical  slew/func/SS: 35 pins over; worst u_datapath.u_xpose.u_staging.g_row[13].g_column[6]
                      .u_block.g_row[1].u_gate.u_cell/SE 0.3506 ns (at most 0.32)

The flow's own extraction of the same layout read -18.6 ps of setup, as sign-off did. Hold passes at every corner
(+6.4 ps at FF worst), clock pin slew at TT is 57.1 ps (limit 60), port skew 45.5 ps at SS (limit 50), DRC has no
marker beyond the stock rules, and LVS, routing, power (123.4 mW), IR drop (1.22%), gate-level simulation,
equivalence, crossings, coverage (98.2% and 98.0%) and mutants (30 of 30, 19 of 20 in control) pass. The record's 17
figures were written to ``runs/signoff.csv``.

Own checks in the same ``make signoff`` (its exit status is 2, from the clock check):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan (47.8% at floorplan, pin channels, SRAM orientation), and its mirrored-SRAM case
     - pass; the case fails as it should
   * - clock insertion, at most 350 ps, both modes, every corner, on sign-off's SPEF
     - FAIL at SS: 405.6 ps (TT 319.5, FF 276.0)
   * - clock skew, at most 80 ps
     - FAIL: 108.9 ps at SS, 88.5 at TT, 80.7 at FF
   * - SLVT at most 25% of cells
     - pass, 8.53% of 47,832
   * - spare cells in every region, spare flip-flops on ungated leaves
     - pass, 84 spare flip-flops, all on chains
   * - scan flush of the final netlist
     - pass, 8 chains of 99 to 1,269 flip-flops
   * - planted faults (skew limit, clock-path slew limit, SLVT limit, removed spares, gated spare, swapped scan
       inputs, four-state fault)
     - each caught
   * - four-state reset check
     - pass, 555 cycles

Hand-off views written from this database by ``make views``: ``pge.gds``, ``pge.lef`` (212.544 x 142.56 um),
``pge_SS.lib``, ``pge_TT.lib``, ``pge_FF.lib`` (one session each; ``m_axi_rready`` leaves 716, 520 and 407 ps after
the clock edge at the three corners), ``pge.v``, ``pge.spef``, ``pge_func.sdc`` and ``pge_shift.sdc``.
