a1-02: A1 on the full-05 database, with the mapping redone
==========================================================

``make signoff RECORD=--record THREADS=8`` at 9b50433 in the clone of run full-05, whose A1 half runs ``make a1`` and
``make a1-signoff`` on full-05's final database (``A1_BASE`` = ``build/pge``).

What changed against a1-01
--------------------------

Change 1 (cb326bf, aa17408)
  a1-01 moved the loads of A0's ``credit_count == 0`` net, which synthesis shares with the credit count's own update:
  the count changed too and the workload stalled. The planner now uses the RTL's own structure: ``group_free`` and
  ``ar_space`` are read only by the issue decision, so A1's decision is A0's with ``group_free`` replaced by
  ``group_free && |credit_count[5:2]`` (or ``ar_space`` by ``ar_space && (!first || |credit_count[5:2])``, the fallback).
  Synthesis folds ``group_free`` into the gate that takes the first flag (here ``_33472_``, an OA211), so the count test
  goes into that gate's two group inputs, and the first flag keeps its A0 path. The planner checked all 499 ends of the
  cone that ``ar_space`` reaches on 4,096 random patterns of 561 leaves against A0 with ``ar_space`` replaced, before
  and after moving the pins.

Change 2 (cb326bf)
  The underrun term is registered beside the output register (a third spare flip-flop), since ``out_ready`` arrives
  450 ps into the cycle, and the sticky flag, its clear and its read sit at the bridge. Where a net runs more than 40 um
  from its driver, two or four spare inverters share the way (two chains of four here, longest hops 39 and 52 um).

Gates and routing
-----------------

- Change 1: 5 spare cells (2 NAND2, 1 NOR2, 2 AO22) and 2 pins moved.
- Change 2: 26 spare cells (4 NAND2, 3 NOR2, 10 inverters, 5 AO22, 1 AOI22, 3 SDFH), 8 of the inverters in the two relay
  chains.
- 65 nets routed again on M2 to M7, 0 router markers; the router also moved 8 nets it had no need to (two of them
  clock leaf nets).
- No cell added, removed, moved or resized; no M1 wire in either revision; 3,750 M1 supply shapes in both.
- Of A0's 147,112 V1 landings, 128 are gone and 156 are new. 29 of the gone ones and 46 of the new ones reach past their
  pin's own M1.

Sign-off
--------

::

    SIGNOFF FAIL pge_a1 (not signed off): 25 passed; failed: electrical; open: frozen, slack;
    not applicable: lock, antenna, rebuilt, levels, faults, record

    FAIL  electrical  pending/slew/*: nothing fails under the pending row pge_a1:electrical:slew/*: remove the row
    OPEN  slack       setup/func/SS -0.099589 ns, u_datapath.u_fill.credit_count[3]_reg/QN to
                      u_datapath.u_fill.credit_free[5]_reg/D; 332 of 21841 endpoints miss
    OPEN  frozen      layer/M1 64 changes: _00002_ (VIA12 new at 156.429 13.545), _00351_ (VIA12 new at 130.977
                      13.545), ... and 59 more
    PASS  equiv, rtl (against the patched RTL), gatesim (24 of 24), bench, goals (cells added, removed, moved and
          resized all 0; 997 beats per 1,000 cycles; 8 cycles from tile to beat), drc, lvs, routing, power, ir

The function is right this time: equivalence with the synthesized A1 RTL, the RTL check and every gate-level run pass.
The slew misses of a1-01 are gone, and the row goes from ``signoff/pending``.

Setup misses by 99.6 ps at SS. The worst path runs from ``credit_count[3]`` (QN at 400.7 ps) through a repair buffer,
the spare NAND2 (502.1), NOR2 (552.3) and AO22 (621.0) into the OA211 of the decision (691.8), and then 610 ps of
A0's decision logic to ``credit_free[5]``. The count test needs two levels of x1 spare gates and about 27 um of wire,
since the nearest clusters stand 12 to 15 um from the count registers and from the decision. This is the third attempt
(a1-01: -158.5 ps with the first flag in series; the same mapping on full-04: -128.8 ps). A metal-only change cannot
resize the gates or place a spare nearer; closing it needs spares beside the issue logic in A0.

The frozen check counts the 64 V1 landings that changed on the touched nets' pins as M1 changes. The new connections
to spare pins need V1 landings, and the router moved some landings of rerouted nets along their pins.

Own checks
----------

- Clock: the same tree as full-05, so skew fails as there (99.4 ps at SS, 82.8 at TT).
- Base layers (``tests/base_layers.py`` on the two GDS files): the layers up to V0 are equal. M1 differs by 75 slivers
  (0.0146 um2 in all), where a V1 landing's M1 enclosure (18 x 22 nm) reaches past the end of its pin: 9 of the first 20
  listed are A0-only and 11 A1-only. So A1's M1 mask is not A0's, by those slivers.
- Scan flush through all 8 chains (with the three used spare flip-flops in them), SLVT, spares, four-state reset, the
  spares record (``build/pge-a1/reports/spares_record.txt``) and every planted fault pass.
