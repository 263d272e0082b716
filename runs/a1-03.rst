a1-03: A1 on the full-06 database
=================================

The A1 half of ``make signoff RECORD=--record THREADS=8`` at 44221f9 in the clone of run full-06: ``make a1`` on
full-06's final database, then ``make a1-signoff``. The planner and the patch are those of a1-02.

Changes and routing
-------------------

The planner made the same choices as in a1-02 (the database differs from full-05's only in the clock tree and 33 hold
cells): change 1 takes 5 spare cells (2 NAND2, 1 NOR2, 2 AO22) and moves two input pins of the OA211 that takes the
first flag; its cone check passed on all 499 ends. Change 2 takes 26 spare cells (4 NAND2, 3 NOR2, 10 inverters, 5
AO22, 1 AOI22, 3 SDFH), two relay chains of four inverters among them (longest hops 39 and 52 um). 65 nets were routed
again on M2 to M7 with 0 router markers, and the router moved 8 other nets. No cell was added, removed, moved or
resized. Of A0's 147,171 V1 landings, 121 are gone and 149 are new; 28 of the gone ones and 45 of the new ones reach past
their pin's own M1. The spares record (``runs/a1-03/spares_record.txt``, from ``tests/spares_record.py``) lists 31
spare cells used, in the mask_channel, mask_north, southeast and east regions, and the rest left.

Sign-off
--------

::

    SIGNOFF OPEN pge_a1 (not signed off): 26 passed; open: frozen, slack;
    not applicable: lock, antenna, rebuilt, levels, faults, record

    OPEN  slack   setup/func/SS -0.071258 ns, u_datapath.u_fill.credit_count[3]_reg/QN to
                  u_datapath.u_fill.credit_free[5]_reg/D; 284 of 21841 endpoints miss, by 9.714 ns in all
                  hold/func/FF 0.005144 ns (passes)
    OPEN  frozen  layer/M1 64 changes: _00002_ (VIA12 new at 156.429 13.545), _00351_ (VIA12 new at 130.977 13.545),
                  ... and 59 more
    PASS  equiv and rtl against the patched RTL, gatesim (24 of 24), bench, coverage, mutants, goals (0 cells added,
          removed, moved or resized), electrical, clocks (pin slew 59.768 ps at TT), drc, lvs, routing, ir (1.07% and
          1.15%), power (107.8 mW in the workload window)

Both failures are on the pending list, so the verdict is OPEN. Setup misses by 71.3 ps on the count test's path, as in
a1-02 (-99.6 ps) and a1-01 (-158.5 ps): three attempts, the row stays in ``signoff/pending``. The launch register is
in tap 7, which is now 30 ps earlier than in full-05, so the path gained what the clock balance took off its launch.

Own checks
----------

- Clock, both modes: 335.4 / 259.6 / 75.8 ps at SS (latest, earliest, skew), 267.5 / 212.5 / 55.0 at TT, 233.7 / 185.0 /
  48.8 at FF: pass.
- Scan flush through all 8 chains with the three used spare flip-flops, SLVT 8.82%, spares in every region, four-state
  reset on the patched RTL, the spares record, and every planted fault (a1_moved_spare, a1_moved_spare_compare,
  a1_plan_pin_left, a1_extra_m1, a1_gated_spare and the A0 set): pass.
- Base layers (``tests/base_layers.py``): every layer below M1 is equal; **M1 differs by 73 slivers, 0.0142 um2 in all**,
  the M1 enclosures of V1 landings that reach past a pin's end. This check fails.
