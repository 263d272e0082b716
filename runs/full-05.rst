full-05: one registered column select, and the wire estimate scaled to extraction in every stage
================================================================================================

``make final THREADS=8`` in a clean clone of main at 6581332 with an empty build folder, then ``make signoff
RECORD=--record THREADS=8`` in the same clone at 9b50433: every A0 stage's inputs hash to the same content there, so
the second command rebuilt nothing of A0 and ran A0's sign-off and own checks beside A1's build and sign-off (record
a1-02).

Changes against full-04
-----------------------

RTL (32769a7)
  The staging's column select is one registered one-hot select, as synthesis built full-04's four copies anyway. The
  unreset copies kept the RTL check from pairing 168 RTL registers in full-04.

Wire estimate (6581332)
  The placement estimate of signal wires takes R x1.19 and C x1.28 in every stage (measured on route-03's repaired nets
  against extraction), not only in the post-route repair. full-04 and the single-select branch lost 110 and 80 ps
  between the tree stage and global route.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - TNS (ps)
     - hold, FF (ps)
     - note
   * - placement repair
     - -152.5
     - -71,319
     - -4.2
     - RVT only at this stage; the worst paths are long wires to the tile banks' address pins, on the scaled estimate
   * - tree
     - -39.6
     - -616.5
     - +4.0
     - 48,617 cells
   * - global route, after three rounds
     - -4.7
     - -18.8
     - +8.4
     - rounds read -12.3, -40.7, -21.8 ps (full-04: -110.1, -47.2, -28.4); no overflow
   * - detailed route, extracted
     - -36.9
     - -92.0
     - +1.4
     - 13 slew misses; 0 router markers
   * - repair round 1, extracted
     - -2.1
     - -2.1
     - +5.7
     - 23 cells added, 16 resized or moved, 89 nets rerouted; 0 slew misses
   * - repair round 2, extracted
     - +10.6
     - 0
     - +5.7
     - 2 cells resized, 4 nets rerouted; the slew round then had nothing to do
   * - final
     - +10.6
     - 0
     - +5.7
     - 49,063 cells, 7,991.4 um2, SLVT 8.8%

The scaled estimate moved the gap: global route's first round read -12.3 ps against the tree stage's -39.6, where
full-04 read -110.1 against -0.8. The rounds still do not reach detailed routing with a margin (-4.7 ps), and
detailed routing still costs about 30 ps on extraction, which the two repair rounds take back.

Sign-off
--------

The command, 25 minutes at ``-j 8``::

    SIGNOFF FAIL pge (not signed off): 27 passed; failed: rtl;
    not applicable: lock, frozen, antenna, levels, faults, record

    FAIL  rtl   6 of 7 items passed
                fail pending/*: nothing fails under the pending row pge:rtl:*: remove the row
    PASS  slack       setup/func/SS: 0.010624 ns, _37458_/QN to u_datapath.u_tile_buffer.g_group[1].g_bank[3].u_bank.u_macro/wd_in[39]
                      hold/func/FF: 0.000149 ns, m_axi_rdata[201] to u_datapath.u_fill.input_data[201]_reg/D
    PASS  electrical  slew/func/SS: 0 pins over; worst u_datapath.u_mask.masked_data[246]_reg/SI 0.3136 ns (at most 0.32)
    PASS  clocks      port_skew/func/SS/clk: 0.028671 ns (at most 0.05); slew/func/TT: 59.767 ps (at most 60)
    PASS  ir          drop/VDD 1.1 %, drop/VSS 1.1907 % (at most 2)
    PASS  gatesim     24 of 24; PASS equiv, lvs, drc (0 violations), routing, crossings, power (124.6 mW)

The RTL check itself passes: all of its items pass, and the only failure is the stale pending row, which b254193
removes. So the command's checks all pass on this layout; its verdict is FAIL only because the row was still listed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - earliest (ps)
     - skew (ps)
     - full-04 insertion / skew
   * - SS
     - 343.3
     - 244.0
     - **99.3** (fails, at most 80)
     - 330.9 / 76.8
   * - TT
     - 276.3
     - 193.7
     - **82.6** (fails)
     - 264.6 / 59.3
   * - FF
     - 240.0
     - 166.7
     - 73.4
     - 230.4 / 51.6

The clock check fails on skew at SS and TT, in both modes. By tap at SS, the sinks arrive (ps):

.. list-table::
   :header-rows: 1

   * - tap
     - buffers ahead of the root
     - earliest
     - latest
   * - 0, 1, 3
     - 0
     - 250.6, 244.0, 270.7
     - 308.9, 315.3, 318.0
   * - 2
     - 1
     - 279.6
     - 310.4
   * - 4, 5, 6, 7
     - 1
     - 276.8, 290.8, 274.4, 301.7
     - 323.5, 328.7, 338.9, 343.3

The tree stage balances its taps by depth on placement estimates and puts a buffer ahead of a tap whose tree is a level
shallower. Here those are the far ends of the spine (tap 7 at the end of a 140 um branch, whose input slew is 126.8 ps
at SS), and on extraction they come out latest. In full-04 tap 7 had no such buffer. The fix is a clock balance stage
on the extracted layout (record full-06).

The other own checks, run by the same ``make signoff``: the floorplan check and its two planted cases pass; SLVT, the
spare cells, the scan flush of every chain, every planted fault and the four-state reset check: see the closing table
in ``runs/README.rst``.
