full-09: A0 laid out on the RTL of a660606, -135.4 ps of setup slack after the first post-route repair round
============================================================================================================

``make final THREADS=8`` in a fresh clone of main at a660606 with an empty build folder, started 2026-12-27 12:50.
The flow is release 1.0's; only ``pge_xpose`` differs. Synthesis gave 41,263 cells (release 1.0's RTL in the same
flow, rebuilt beside it for comparison: 41,027), 225 of the difference in ``pge_xpose``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - setup WNS, SS (ps)
     - hold, FF (ps)
     - note
   * - placement repair
     - 13:05
     - -0.6
     - -2.9
     - 43,763 cells
   * - tree
     - 13:13
     - -3.2
     - +3.9
     - 49,259 cells; worst paths the column select and the staging's row-gate enables
   * - global route, after three rounds
     - 13:44
     - -184.0
     - +5.7
     - rounds read -352.4, -128.7, -100.9 ps (release 1.0: -12.3, -40.7, -21.8, and -4.7 at the end); 0 overflow
       after 19 extra iterations
   * - detailed route, extracted
     - 14:57
     - -216.9
     - +2.7
     - TNS -15,734 ps, 117 slew misses, 0 router markers (release 1.0: -36.9 ps and 13 slew misses)
   * - repair round 1
     - 15:21
     - stopped
     -
     - ``repair_timing`` ended the stage with ``[ERROR GRT-0703] No segment was found in the routing that connects
       to the pin position``, under ``global_route -start_incremental`` (``flow/eco.tcl``, line 74)

Cause of the setup gap
----------------------

The same two path families lead at every stage from the tree on, and they led in release 1.0 as well: the registered
column select (``u_staging.transposed_select`` and ``normal_select``) through the column multiplexers to
``beat_data``, and the hold buffer's head (``head_info``) and ``through_valid`` to the enables of the staging's row
clock gates. At the tree stage both were within 4 ps on the placement estimate. The first global route read them
350 ps worse, where release 1.0 read its worst path 27 ps better than its tree stage. After global route the worst
enable path ends in an ``AND3x1`` that drives two split clock gates' enables over 36.8 fF, at 429 ps of slew and
189 ps of delay, and the worst select path runs 164 um from the multiplexer at x = 41 um to ``beat_data[162]`` at
x = 205 um.

The first global route needed 19 extra iterations to clear its overflow, where release 1.0's flow, rebuilt at
37ef625 for the comparison, needed 5. A global route of each tree-stage database without the extra iterations
(``-congestion_iterations 0``, scratch script) gives, in 20 um bins of the core (x to the east, y to the north):

.. list-table::
   :header-rows: 1

   * - database
     - overflowing edges
     - total overflow
     - largest bins
   * - full-09 (a660606)
     - 1,025
     - 7,407
     - x 100 to 120, y 20 to 40 and 40 to 60: 2,193 and 3,108
   * - release 1.0's RTL (37ef625)
     - 535
     - 9,477
     - x 40 to 60, y 60 to 100: 2,732 and 1,441; x 160 to 180, y 20 to 40: 2,567

Release 1.0's congestion lies in the staging and beside the pass-list SRAM, away from its worst paths. In full-09
most of it lies in the band between the south tile banks and the mask banks (x 100 to 120 um), which the column select
and the row-gate enable nets cross on their way east, and 2,433 cells fill 56% of that band at the tree stage (staging
flip-flops, column multiplexers and 199 repair buffers). The placement repair also ended far apart: full-09 at -0.6 ps
on the placement estimate, release 1.0's RTL at -152.5 ps (its worst paths long wires to the tile banks' address pins),
so the new netlist's placement met its estimate by packing the band that the global route then had to detour around.

Repair rounds after the stop
----------------------------

In the same clone, ``make final THREADS=8`` was run again from the routed database, which the stage hashes kept, with
changes to ``flow/eco.tcl``:

* cbcbf5f left pin swaps out of setup repair. The round stopped on GRT-0703 all the same, at the start of its first
  setup pass.
* b7b6f02 caught the error of a setup pass, logged it, kept the moves made up to that point and went on. Each of the
  three setup passes of round 1 then stopped on GRT-0703 after some moves (-187.0, -162.1 and -44.5 ps on the estimate
  at the starts of the RVT, LVT and SLVT passes). The round added 73 cells, moved or resized 105 and routed 363 nets
  again, with 0 router markers.
* A verbose scratch copy of the round showed the first setup pass stop on GRT-0703 a few moves after it had removed
  two buffers. With ``-skip_buffer_removal``, and pin swaps allowed again, the three passes ran through without the
  error and reached +10.1 ps on the estimate. f99405e makes that the flow's setting and takes out the two changes
  above. A scratch copy without the incremental global route (a full global route and detailed route after repair)
  had also run through, but its detailed route was a full one, about an hour a round.

On extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - TNS (ps)
     - hold, FF (ps)
     - slew misses
   * - detailed route
     - -216.9
     - -15,734
     - +2.7
     - 117
   * - repair round 1 (b7b6f02, passes cut short)
     - -139.4
     - -5,055
     - +5.0
     - 23
   * - repair round 1 (f99405e): 195 cells added, 421 moved or resized, 1,123 nets routed again, 0 router markers
     - -135.4
     - -1,421
     - +4.8
     - 19

With f99405e, started again from the routed database at 17:23, the repair passes ran through and read +10.1 ps on
their estimate, and the TNS fell to a tenth of the routed layout's, but the worst path on extraction stayed 145 ps
below the estimate: ``u_staging.transposed_select[12]`` to ``beat_data[234]`` at -135.4 ps, the next one at -76.0 ps.
Round 2 read -135.4 ps and then made only small changes (5 cells added, 23 moved or resized, 61 nets routed again),
since its estimate of the changed nets again saw no miss. Its result, and the later stages, were not in when this
record was written.

The congestion figures, read again
----------------------------------

The per-bin overflow above was read once more after this record, from the same two scratch reports. Most of the total
lies in single gcells on the roots of the clock taps and the spine (``clknet_0_clk_tap_2``, ``clk_spine``), which
carry the double-spacing rule: each such gcell reads a usage of about 200 against a capacity of 21, the router's count
of the rule rather than crowding, and release 1.0's RTL has the same (5,677 of full-09's 7,407, and 8,676 of the
9,477). The 3,108 and 2,193 in the band at x 100 to 120 um are such gcells, all on ``clknet_0_clk_tap_2``. Without
them:

.. list-table::
   :header-rows: 1

   * - database
     - horizontal overflow
     - vertical overflow
     - largest bins (horizontal)
   * - full-09 (a660606)
     - 1,678
     - 52
     - x 120 to 140, y 100 to 120 and 120 to 140: 500 and 287; x 80 to 100, y 100 to 120: 301
   * - release 1.0's RTL (37ef625)
     - 793
     - 8
     - x 80 to 100, y 80 to 100: 153; x 80 to 100, y 100 to 120: 105

The crowding is east-west, at the corners of the mask banks and the north tile banks. The SRAMs block M1 to M4, so
over them M6 is the only east-west layer, and the mask banks' read data and the staging's column cross them on it. On
the first repair round's database the net from ``wire18036`` to ``beat_data[234]`` is routed over 293.7 um for a
half-perimeter of 120.0 um (118 um of it on M5), and the net from ``place14783`` over 223.3 um for 74.4 um. The
global-route guides of nets centred over the mask banks (x 120 to 160 um, y 80 to 120 um) are 1.83 times their
half-perimeter in full-09 and 1.45 times in release 1.0's RTL. Run full-10 follows from this.

Not done
--------

The layout did not reach timing closure in this session. The clock balance stage, the final database, A1 and both
sign-offs were not reached before the record was written. The RTL of a660606 has therefore no signed-off layout,
and release 1.0's layout and figures stand for the RTL before it. Two things stood in the way: the congestion in the
band that the column select and the row-gate enables cross, which costs 350 ps between the tree stage and global
route, and GRT-0703, which cut every setup pass of the post-route repair short until f99405e.
