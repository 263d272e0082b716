a1-10: A1 on full-10's A0 with the planner's new spare choice, setup +9.2 ps
=========================================================================

``make a1 a1-signoff RECORD=--record THREADS=8`` at 6ed267b, in the clone that holds full-10's build (A0 of 1c749f6,
whose flow is unchanged at 6ed267b), from 02:15 to 03:33. Only the A1 stages ran again, since only the planner
(``flow/scripts/a1_plan.py``, ``flow/scripts/a1_logic.py``) had changed.

What changed against a1-09
--------------------------

a1-09 missed setup and one slew limit. Its three misses had three causes, read on its database with the sign-off
command's SS parasitics:

.. list-table::
   :header-rows: 1

   * - miss in a1-09
     - cause
     - planner change (6ed267b)
   * - -25.8 ps, ``group_state[0][0]`` to change 1's credit register D
     - the next count's OR of bits 5 to 2 took a NOR2 in cluster 14, a NAND2 in cluster 16 25 um away, and the flip-flop
       in cluster 15 another 36 um away; the NAND2 drove 7.3 fF at 127 ps of slew
     - the three gates (now NOR2, AOI22 with paired inputs, NAND2) and the flip-flop come from one cluster, the one
       nearest the count's D drivers
   * - -8.9 ps, ``beats_passed[3]`` to the staging's row-gate enables
     - change 2's NOR2 that reads the register stood 36 um away; the x1 output went from 3.7 to 11.7 fF and from 110 to
       164 ps, 74 ps lost along the path (A0 had +65.9 ps)
     - the gate that reads ``beats_passed[3]`` is the free spare nearest that register (cluster 17, 10 um)
   * - slew 323.1 ps of 320 at ``g_row[1].g_column[3].u_block.g_row[2].u_gate.u_cell_part1/ENA``
     - not the enable's own wire (106.7 um in both): the underrun flag's relay went 190 um round the west side, over the
       staging, and its hop from cluster 12 to cluster 9 added 3.5 fF of coupling to this enable (18.2 to 20.5 fF)
     - a relay takes the chain with the shortest total wire among those whose hops are all at most 55 um, in place of
       the chain with the shortest longest hop

Change 2 also no longer relays ``dp_idle`` over four spare inverters: A0 already carries it through an inverter and
a BUFx3 from the sequencer to ``run_start``'s D logic beside the window, so the window reads that copy through one
spare inverter. A relay is now drawn only where no pin of the net lies within 40 um of its reader.

Plan and routing
----------------

The plan (``build/pge-a1/reports/a1_eco.txt``) takes 29 spare cells, 6 for change 1 and 23 for change 2 (a1-09: 6 and
26). Change 1's D logic and flip-flop are all in cluster 14, its two AO22s in clusters 14 and 15. The underrun flag's
relay runs down the east side through clusters 3, 2, 23 and 20 (135 um of hops for 107 um between its ends, longest
hop 39 um). Pass 1 routed 61 nets, moved no other net and left 0 router markers, and no landing past a pin differed
from A0's, so no second pass was needed (``make a1``, with the views, 02:15 to 02:49)::

    base layers: M1 and the cells are as in A0
    cells added 0, removed 0, moved or resized 0
    nets with new wires       61, 0 of them not in the plan
    V1 landings on M1         152148 in A0, 152173 in A1, 86 gone, 111 new
    V1 landings new  reaching past the pin's own M1   0
    V1 landings new  on a pin that A0 reached elsewhere   86
    V1 landings new  on a pin that A0 did not reach       25 (the outputs of the used spare gates)

Timing of the changes
---------------------

The flow's final report on A1 (``flow/a1_final.tcl``) reads +9.2 ps of setup at SS and +5.3 ps of hold at FF. The
changes' own paths, read with OpenROAD's ``report_checks`` on the sign-off database and the sign-off command's SS
parasitics (a session outside the tree):

.. list-table::
   :header-rows: 1

   * - path
     - a1-09 (ps)
     - a1-10 (ps)
   * - change 1, credit register D (``spare_14_flop_1``)
     - -25.8
     - +94.9
   * - ``beats_passed[3]`` to the row-gate enables (worst: ``g_row[0].g_column[13]...u_cell/ENA``)
     - -8.9
     - +35.2
   * - slew at ``g_row[1].g_column[3].u_block.g_row[2].u_gate.u_cell_part1/ENA``
     - 323.1
     - 286.5 (as in A0)
   * - underrun register D (``spare_16_flop_1``), flag D (``spare_20_flop_0``), ``acknowledge_data[2]`` D
     -
     - +163.9, +320.5, +163.6

Sign-off
--------

In the same make::

    SIGNOFF OPEN pge_a1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults,
    record

    PASS  slack       setup/func/SS: 0.009174 ns, u_datapath.u_out.in_accept_reg/QN to
                      u_datapath.u_xpose.u_staging.g_row[7].g_column[2].u_block.g_row[2].u_gate.u_cell_part2/ENA
                      (A0's worst path); setup/func/TT 0.16076, setup/func/FF 0.23074, setup/shift/SS 0.49242 ns;
                      hold/func/FF 0.000655 ns (A0's path, scan_in[7] to u_apb.apb_prdata[11]_reg/SI)
    PASS  electrical  slew/func/SS: 0 pins over; worst
                      u_datapath.u_xpose.u_staging.g_row[5].g_column[7].u_block.g_row[3].u_gate.u_cell_part2/ENA
                      0.3172 ns (A0's pin)
    OPEN  frozen      layer/M1: 55 changes: _00351_ (VIA12 new at 131.031 13.545), ... and 50 more [open: tool: ...]
    PASS  ir          drop/VDD 1.0821 %, drop/VSS 1.1756 % (at most 2)
    PASS  power       111.8 mW on A1's workload run
    PASS  goals       cells added, removed, moved and resized 0; 63 nets routed again
    PASS  lock, design, bench (16 of 16), coverage (98.2% and 98.0%), mutants (30 of 30, control 19 of 20), gatesim,
          equiv and rtl against the patched RTL, clocks (slew 38.5 ps at TT, port skew 26.8 ps), routing, drc, lvs, and
          the rest

Every check but the frozen M1 count passes. The frozen group was run once more on its own afterwards (``signoff run
signoff/pge_a1.toml --only frozen``, at 629ec5d, with the pending row's figures brought to this run), with the same
command (1.6d), since its ``tool:`` row was to be tried again. It gave ``OPEN frozen 7 of 8 items passed`` with the
same 55 changes, so the row stays.

Own checks
----------

In the same make, after the command:

- Base layers (``tests/base_layers.py``): **pass**, 11 layers compared and none differs.
- Clock in both modes (latest, earliest, skew): 333.7 / 263.9 / 69.8 ps at SS, 262.4 / 212.8 / 49.6 at TT, 226.0 /
  184.4 / 41.6 at FF: pass.
- Scan flush through all 8 chains with the four used spare flip-flops, SLVT 9.74%, spare shares: pass.
- Spares record (``runs/a1-10/spares_record.txt``): 29 used (5 NAND2, 4 NOR2, 7 INV, 7 AO22, 2 AOI22, 4 flip-flops),
  the rest left: pass.
- Planted faults: all 12 caught (A0's six on A1, a moved spare in the record and in the comparison, a plan pin left on
  its A0 net, an extra M1 box, a gated spare, and the four-state fault). The four-state reset check passes.

The make exited 0.

Not done
--------

A1 is not signed off: the verdict is SIGNOFF OPEN on the frozen M1 count alone, which stays a ``tool:`` row in
``signoff/pending`` with ``tests/base_layers.py`` standing in. Of the 55 counted VIA12s, those on the 25 used spare
outputs cannot be avoided by any metal-only change of this A0, since A0 leaves those outputs without a landing.
