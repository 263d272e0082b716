a1-09: A1 rebuilt on full-10's A0, setup missed by 25.8 ps
==========================================================

A1's build and sign-off inside full-10's ``make signoff RECORD=--record THREADS=8`` at 1c749f6, on full-10's final
database (the current RTL's A0). The A1 flow is a1-07's: the plan picks spare cells near each change on the new A0,
and the touched nets are routed in passes on landing copies of their cells.

Changes and routing
-------------------

The plan (``build/pge-a1/reports/a1_eco.txt``) takes 32 spare cells, as on release 1.0's A0, placed near the changes
on the new layout. Change 1 builds its credit test from 6 spares around (156 to 181, 113 to 129) um. Change 2 relays
its window-idle net over 4 inverters (93 um, longest hop 39 um) and its underrun status over 2 more. Pass 1 routed 66
nets, moved 1 other net (``net14993``) and left 0 router markers. No landing past a pin differed from A0's, so no
second pass was needed, and ``make a1`` took about 35 minutes (23:49 to 00:24).

::

    base layers: M1 and the cells are as in A0
    cells added 0, removed 0, moved or resized 0
    nets with new wires       67, 1 of them not in the plan
    V1 landings on M1         152148 in A0, 152176 in A1, 80 gone, 108 new
    V1 landings new  reaching past the pin's own M1   0
    V1 landings new  on a pin that A0 did not reach       28 (the outputs of the used spare gates)

Timing
------

The flow's final report on A1 (``flow/a1_final.tcl``, extracted) reads -25.8 ps of setup at SS (TNS -98.1 ps), +5.3 ps
of hold at FF, and one pin over the slew limit, where A0 had +9.5 ps and none:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps, SS)
     - cause
   * - ``u_fill.group_state[0][0]`` to ``spare_15_flop_1`` (change 1's credit register)
     - -25.8
     - the new logic runs through x1 spares (``spare_14_nor2``, ``spare_16_nand2``) 25 um apart, and the last one
       drives 7.3 fF at 127 ps of slew
   * - ``u_xpose.beats_passed[3]`` to the enables of the staging's row clock gates
     - -8.9
     - change 2 taps ``beats_passed[3]``, whose output then carries 11.7 fF and leaves at 187 ps of slew (163.7 ps
       clock to output); the path had little slack in A0
   * - slew at ``g_row[1].g_column[3].u_block.g_row[2].u_gate.u_cell_part1/ENA``
     - 323.1 ps of 320
     - on the same enable tree

On release 1.0's A0 the same flow met timing (a1-07: +12.0 ps at SS, the worst path in the staging's column select).

Sign-off
--------

The sign-off command, beside A0's own checks::

    SIGNOFF FAIL pge_a1 (not signed off): 26 passed; failed: slack, electrical; open: frozen; not applicable: antenna,
    rebuilt, levels, faults, record

    FAIL  slack       setup/func/SS: -0.025845 ns, u_datapath.u_fill.group_state[0][0]_reg/QN to spare_15_flop_1/D;
                      20 of 22227 endpoints miss, by 0.09812 ns in all
    FAIL  electrical  slew/func/SS and slew/shift/SS: 1 pins over; worst
                      u_datapath.u_xpose.u_staging.g_row[1].g_column[3].u_block.g_row[2].u_gate.u_cell_part1/ENA
                      0.3231 ns (at most 0.32)
    OPEN  frozen      layer/M1: 62 changes: _00351_ (VIA12 new at 131.031 13.545), ... and 57 more
                      [open: tool: ...]

Every other check passes: setup +155.8 ps at TT and +226.9 at FF, hold +0.7 ps at FF (A0's path), bench 16 of 16,
coverage 98.2% and 98.0%, mutants 30 of 30 and 19 of 20, gatesim, equivalence and the RTL check against the patched
RTL, routing, DRC, LVS, IR drop 1.08% on VDD and 1.18% on VSS, power 111.8 mW, clock pin slew 38.5 ps at TT, port skew
26.8 ps, and the goals (0 cells added, removed, moved or resized; 69 nets routed again).

The frozen group was run again as part of this sign-off with the same command (1.6d), since the ``tool:`` row was to be
tried once more. It still counts each new VIA12 as a change of M1 (62, where a1-07 had 63), so the row stays.

Own checks
----------

In the same ``make signoff``, after the command:

- Base layers (``tests/base_layers.py``): **pass**, 11 layers compared and none differs.
- Clock in both modes (latest, earliest, skew): 333.7 / 263.9 / 69.8 ps at SS, 262.4 / 212.8 / 49.6 at TT, 226.0 /
  184.4 / 41.6 at FF: pass.
- Scan flush through all 8 chains with the four used spare flip-flops, and SLVT 9.74%: pass. A0's planted faults were
  caught again on A1, and of A1's own, a moved spare (in the spares record and in the comparison) and a plan pin left on
  its A0 net were caught. The last of them (an extra M1 box in A0's GDS) had not ended when this record was written.
- Spares record (``runs/a1-09/spares_record.txt``): 32 used, 6 for change 1 and 26 for change 2, the rest left. Pass.

Not done
--------

A1 was not repaired. Closing it needs a plan that drives the tapped ``beats_passed[3]`` through a spare buffer next to
the register, so that the enable paths keep A0's load, and faster spares (or a shorter chain) on change 1's credit
path. Both are changes of ``flow/scripts/a1_plan.py``, which were not made in this run.
