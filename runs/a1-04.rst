a1-04: A1 in the release run
============================

The A1 half of ``make signoff RECORD=--record THREADS=8`` at eabc9e4 (run full-07, from an empty build folder): ``make
a1`` on full-07's final database, then ``make a1-signoff``. full-07's final database is byte for byte full-06's, and
the planner's choices and every A1 figure repeat a1-03.

Changes and routing
-------------------

Change 1 takes 5 spare cells (2 NAND2, 1 NOR2, 2 AO22) and moves two input pins of the OA211 that takes the first flag.
Its cone check passed on all 499 ends of the ``ar_space`` cone on 4,096 random patterns. Change 2 takes 26 spare cells
(4 NAND2, 3 NOR2, 10 inverters, 5 AO22, 1 AOI22, 3 SDFH), two relay chains of four inverters among them. 65 nets were
routed again on M2 to M7 with 0 router markers, and the router moved 8 other nets. No cell was added, removed, moved or
resized.

The first ECO route of this run was stopped by the kernel for lack of memory, 7 minutes in, because a second sign-off
run had been started by hand beside the make (record full-07). The make then went on to ``a1-signoff``, which depends
on the ECO and built it again from the start, with the same result. The first failure set the make's exit status, and
the views, which only ``make a1`` builds, were missing at the end; ``make a1-views`` wrote them afterwards in the same
clone (3 minutes).

Sign-off
--------

::

    SIGNOFF OPEN pge_a1 (not signed off): 27 passed; open: frozen, slack;
    not applicable: antenna, rebuilt, levels, faults, record

    OPEN  slack   setup/func/SS -0.071258 ns, u_datapath.u_fill.credit_count[3]_reg/QN to
                  u_datapath.u_fill.credit_free[5]_reg/D; 284 of 21841 endpoints miss, by 9.714 ns in all
                  hold/func/FF 0.005144 ns (passes)
    OPEN  frozen  layer/M1 64 changes: _00002_ (VIA12 new at 156.429 13.545), _00351_ (VIA12 new at 130.977 13.545),
                  ... and 59 more
    PASS  lock, equiv and rtl against the patched RTL, gatesim, bench, coverage, mutants, goals (0 cells added, removed,
          moved or resized), electrical, clocks (pin slew 59.768 ps at TT, port skew 19.4 ps), drc, lvs, routing,
          ir (1.07% and 1.15%), power (107.8 mW in the workload window)

``signoff run signoff/pge_a1.toml --release`` in the same clone afterwards, where nothing may be open::

    SIGNOFF FAIL pge_a1 (not signed off): 28 passed; failed: frozen, slack; not applicable: antenna, rebuilt, levels,
    faults

The two failures are the two pending items; every other check passes, the record check among them.

Own checks
----------

- Clock, both modes: 335.4 / 259.6 / 75.8 ps at SS (latest, earliest, skew), 267.5 / 212.5 / 55.0 at TT, 233.7 /
  185.0 / 48.8 at FF: pass.
- Scan flush through all 8 chains with the three used spare flip-flops, SLVT 8.82%, spares, four-state reset on the
  patched RTL (555 cycles), the spares record and every planted fault (a1_moved_spare, a1_moved_spare_compare,
  a1_plan_pin_left, a1_extra_m1, a1_gated_spare and the A0 set): pass.
- Base layers (``tests/base_layers.py``): every layer below M1 is equal; M1 differs by 73 slivers, 0.0142 um2 in all,
  the M1 enclosures of V1 landings that reach past a pin's end. This check fails, as in a1-03.

Why the landings move
---------------------

Two probes on the full-06 database (the same as full-07's) looked for a way to keep A0's V1 landings:

- Of the 314 pins on the touched nets, A0's router had landed on the pin's stored preferred access point in only 66,
  and the A1 route in 83 of 342. The router takes any access point of the cell's class, so setting the preferred one
  does not hold a landing in place. The per-class lists of access points are not reachable from OpenROAD's Tcl or Python
  (a vector of vectors without a wrapper), so the ECO cannot prune them to A0's landing.
- ``pin_access -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1`` (5 minutes, 1 GB) still left 17,304 of the
  62,117 preferred access points of a sample of 20,000 logic and spare cells with the V1 enclosure past the pin's M1
  (A0's stored points: 24,059). The option does not
  keep landings inside the pin, so it was not carried into a route.

Neither probe gives a route that leaves M1 as it is, so ``pge_a1:frozen:layer/M1`` stays in ``signoff/pending``.

After the release
-----------------

At 68c8fe3 (after eabc9e4, the release's commit) the A1 workload run repeats its pass at 108 and 120 cycles of read
latency (second review of the A1 patch, item B8). ``signoff run signoff/pge_a1.toml --only
lock,design,bench,coverage,mutants`` passes there: bench 16 of 16, coverage 3 of 3, mutants 2 of 2, with 997 and 960
output beats per 1000 cycles at the two latencies. The A1 database is not affected, since neither patch changed in
function.
