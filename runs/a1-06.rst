a1-06: A1 with every sign-off check passing but the frozen M1 count
=====================================================================

``make a1 a1-signoff RECORD=--record THREADS=8 A1_BASE=/var/cache/pge-rel-build/pge`` at 6919032 in a fresh clone, on
full-07's final database (release 1.0), whose ``build/pge`` is a link to that run's folder. It repeats a1-05 with one
fix: after the route the landing copies' cells go back to the kit's masters, their pins' stored access points are
cleared, and pin access is found again on the kit's masters, so that a later router session can read the database.
Planner, landing copies and route are a1-05's, and the comparison against A0 is the same line for line.

Changes and routing
-------------------

Change 1 takes 6 spare cells (2 NOR2, 1 NAND2, 1 SDFH, 2 AO22) and moves two input pins of the OA211 that takes the
first flag; its D logic was checked on all 16 patterns of the four count D nets, and the ``ar_space`` cone on all 499
ends with 4,096 random patterns. Change 2 takes 26 (4 NAND2, 3 NOR2, 10 inverters, 5 AO22, 1 AOI22, 3 SDFH), as in
a1-04. 66 nets were routed again on M2 to M7 with 0 router markers; 193 cells sat on landing copies (73 pins held at
A0's landing past the pin, 265 cut back), and the router moved 11 other nets. No cell was added, removed, moved or
resized.

::

    V1 landings on M1         147171 in A0, 147199 in A1, 86 gone, 114 new
    V1 landings gone reaching past the pin's own M1   3
    V1 landings new  reaching past the pin's own M1   3

Sign-off
--------

::

    SIGNOFF OPEN pge_a1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults,
    record

    OPEN  frozen  layer/M1: 68 changes: _00351_ (VIA12 new at 130.977 13.545), _00381_ (VIA12 new at 156.519 28.935),
                  ... and 63 more
    PASS  slack   39 of 39 items: setup +12.0 ps at SS (transposed_select[0] to beat_data[28] in the staging), +161.3
                  at TT, +200.8 at FF; hold +5.1 ps at FF
    PASS  routing 6 of 6 items, 0 router violations (a1-05: error DRT-1011)

Every other check passes: lock, design, bench (16 of 16), coverage (98.2% of lines, 98.0% of branches), mutants (30 of
30, and 19 of 20 in control with the survivor that A0 has), gatesim, equivalence and the RTL check against the patched
RTL, structure, crossings, placement, macros, grid, power (110.2 mW in the workload window), IR drop (1.07% on VDD,
1.16% on VSS), DRC (0 markers beyond the stock rules), LVS, corners, parasitics, clocks (pin slew 59.8 ps of 60 at
TT, port skew 19.2 ps at SS), electrical (worst slew 313.9 ps of 320), SDC, constrained, exceptions and the goals (0
cells added, removed, moved or resized).

The frozen item stays open. Of its 68 changes, all are new VIA12s; each used spare output had no landing in A0, and
the check counts a VIA12 under M1 even where its M1 enclosure lies inside the pin. The M1 mask is compared by the own
check below, which finds 6 shapes that differ.

Own checks
----------

- Clock in both modes (latest, earliest, skew): 335.6 / 260.9 / 74.8 ps at SS, 268.8 / 213.3 / 55.5 at TT, 235.0 /
  185.6 / 49.4 at FF: pass.
- Scan flush through all 8 chains, the four used spare flip-flops among them; SLVT 8.82%; four-state reset on the
  patched RTL (555 cycles); and every planted fault of the A0 set and of A1 (moved spare, gated spare, a pin of
  change 1 left, an M1 box added): pass.
- Spares record (``runs/a1-06/spares_record.txt``, from ``tests/spares_record.py``): 32 used, 6 for change 1 and 26
  for change 2, in the mask_channel, mask_north, southeast and east regions; the rest left. Pass.
- Base layers (``tests/base_layers.py``): every layer below M1 is equal; M1 differs by 6 shapes, 0.001006 um2 in all
  (a1-04: 73 shapes, 0.0142 um2). This check fails, and the make ends with an error for it.

Open
----

The six M1 shapes lie on ``net11688`` and two clock leaf nets of the staging at about (105, 106) um, which the router
moved beside the touched nets. Copying A0's wires back onto the 11 moved nets gave 5 shorts and 2 cut shorts in the
router's own check (a1-05), so some of them had to move. Routing them in a second pass on landing copies, with the nets
that the first pass moved added to the touched ones, was not tried in this run.
