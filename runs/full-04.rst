full-04: the designed clock trunk, a select copy per quarter, scan_en tree and slew round
=========================================================================================

``make signoff RECORD=--record THREADS=8`` in a clean clone of main with an empty build folder, started at 6d8590a and
carried to 230bb6d as the fixes below landed. Every stage's inputs hash to the same content at 230bb6d, so ``make
signoff`` there rebuilds nothing and reruns only the sign-off command and the own checks, which is how the verdict
below was taken.

Changes against full-03
-----------------------

RTL (ae687ed)
  The staging's one-hot column select is registered one beat ahead as four copies, one per quarter of the segments,
  in place of the drain counter's decode. full-03's 11 failing endpoints all ran through that decode.

Clock trunk (6d8590a, 93548bd)
  A BUFx24 at the ``clk`` port drives a centre buffer over 158 um of M6/M7, which drives eight taps placed at k-means
  clusters of the sinks. The builder works only below the taps, and a tap whose tree is a level shallower gets a
  buffer ahead of its root (three taps). Non-leaf clock nets route on M6/M7, and their estimate uses M6's values.
  A 0.16 um rule on the trunk, the kit's next legal width, stopped global routing with ``GRT-0228`` (usage 65444
  against 3300), so the trunk keeps the minimum width at double spacing.

scan_en tree (21b718b)
  Built after the clock gates are split: 508 BUFx8, leaves of at most 32 SE pins within 30 um.

Global route (e60a2f9)
  The repair rounds reroute in full. The incremental reroute of the second round stopped on ``GRT-0228`` (usage 65535).

Post-route repair (12f29d7, cd7a146)
  The estimate of the nets that a round changes is scaled to extraction (R x1.19, C x1.28, measured on route-03), and
  a last round splits by hand every net that repair_design leaves over the slew limit.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - TNS (ps)
     - hold, FF (ps)
     - note
   * - tree (placement estimate)
     - -0.8
     - -0.8
     - +4.5
     - insertion 327.0 ps, skew 76.2 ps at SS
   * - global route, after three rounds
     - -4.4
     - -12.3
     - +5.2
     - rounds read -110.1, -47.2, -28.4 ps; no overflow
   * - detailed route, extracted
     - -38.2
     - -2,113.7
     - +1.2
     - 40 slew misses; 0 router markers
   * - repair round 1, extracted
     - +0.3
     - 0
     - +5.7
     - 51 cells added, 208 resized or moved, 555 nets rerouted; 22 slew misses, all on one net
   * - repair round 2, extracted
     - -39.3
     - -260.7
     - +5.7
     - 7 cells resized, 19 nets rerouted; 39 slew misses
   * - slew round, final extraction
     - +11.4
     - 0
     - +5.7
     - one net split, 3 cells added, 5 nets rerouted; 0 slew misses; 47,743 cells, 7,826.6 um2

Round 2 resized cells on ``net11897`` (``out_ready`` through a BUFx16f to 63 ``out_data`` registers over 49 um), and the
net came back from the router slower: 340 ps of slew at its far end and -39.3 ps of setup on the paths through it. The
repair session saw the miss but planned on its own wire estimate and added nothing. The slew round split the net's loads
into four groups of 16 under BUFx4 cells, which cleared both.

On the final extraction at SS the latest gated register's clock arrives through: the port to the port buffer, 10.5 ps;
the port buffer and the trunk, 54.8 ps; the centre buffer and the spine to tap 7's root, 75.2 ps; the tap's tree down to
the clock gate, 148.0 ps; the gate, 34.5 ps (323.0 ps in all). The taps' roots see the clock between 121.5 and 140.5 ps.
The latest sink of all is an ungated one in tap 7 at 330.9 ps, behind its stand-in buffer.

Estimates against extraction
----------------------------

On route-03's databases the global-route estimate read 41.6 ps better than the extraction after detailed routing on
the 50 worst endpoints (19.6 to 71.9 ps). The gap lies in the data paths into the staging (``beat_data``, the staging's
clock-gate enables), whose nets carry 13.5% more wire capacitance in extraction (0.199 fF/um against 0.173), from
coupling in the dense array; routed length was 0.90 of the global-route length and via resistance matched. A uniform
capacitance scale fixed the worst paths but sent repair after about 1,100 endpoints that pass after routing, so it was
not adopted. In a repair round the nets whose cells repair only resized lose their extraction and are estimated again
on placement, and the router's result then read 1.28 times the estimate's capacitance and 1.19 times its resistance:
the round's estimate was 34 ps optimistic on its worst paths. The scale in ``flow/eco.tcl`` comes from that, and round 1 of full-04
then read +10.1 ps on its estimate and +0.3 ps on extraction. Reaching detailed routing with a margin was tried only on
the trial branch below, where it did not converge, so full-04 entered detailed routing at -4.4 ps.

Clock, own check on the final extraction
----------------------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - earliest (ps)
     - skew (ps)
     - full-03 insertion / skew
   * - SS
     - 330.9
     - 254.1
     - 76.8
     - 405.6 / 108.9
   * - TT
     - 264.6
     - 205.3
     - 59.3
     - 319.5 / 88.5
   * - FF
     - 230.4
     - 178.8
     - 51.6
     - 276.0 / 80.7

Sign-off
--------

The command, about 25 minutes at ``-j 8``, then the own checks::

    SIGNOFF FAIL pge (not signed off): 27 passed; failed: rtl;
    not applicable: lock, frozen, antenna, levels, faults, record

    FAIL  rtl   fail registers: 5223 of 8949 registers' next states differ from the RTL: u_seq.queue[1][0], ...
                note: 168 registers of the RTL have no partner: u_datapath.u_fill.skid_read_pointer[0], ...
                note: 74 registers of the final netlist have no partner: _37582_, _37583_, ...

    PASS  slack       setup/func/SS: 0.011449 ns, u_datapath.u_xpose.through_valid_reg/QN to
                      u_datapath.u_xpose.u_staging.block_q[2632]_reg/D
    PASS  electrical  slew/func/SS: 0 pins over; worst _45839_/A1 0.3179 ns (at most 0.32)
    PASS  clocks      port_skew/func/SS/clk: 0.022406 ns (at most 0.05); slew/func/TT: 58.249 ps (at most 60)
    PASS  ir          drop/VDD 1.1007 %, drop/VSS 1.1946 % (at most 2)

Of the 168 unpaired RTL registers, 96 are copies 1 to 3 of the staging's column select, which synthesis merged into
copy 0: the ``keep`` attribute on their wires does not stop Yosys from merging the flip-flops, so the layout has one copy,
not four. The rest lie in modules that did not change since full-03, whose RTL check paired them and passed:
``u_seq.queue`` (43), ``u_bridge.state`` (3, recoded one-hot), ``u_seq.count`` (6), ``mask_address`` (6) and a few in
``u_fill``. Equivalence of the final netlist with its synthesis passes, and every bench run passes on both netlists
from three random starts and from all ones. A second run of the check alone on the same database, with the select
copies listed under ``[[retimed]]``, left 66 RTL and 68 netlist registers unpaired and failed the same way, so the entry
was not kept. The row stands in ``signoff/pending``, and the next run takes the copies out of the RTL.

Own checks, all passing: the floorplan (47.8% at floorplan, die and core at the frozen figures) and its two planted
cases, clock insertion and skew in both modes at every corner (table above), SLVT 9.14% of 47,743 cells, the spare
cells in every region (84 spare flip-flops, all on chains), the scan flush of the 8 chains (1,273 to 99 flip-flops),
every planted fault, and the four-state reset check. The 17 figures are in ``runs/signoff.csv``.

Not run here
------------

A trial branch with a select copy for each of the 16 segments and a 30 ps setup margin at global route read -97.4 ps
after its three global-route rounds (-129.3, -159.7, -66.5), against -4.4 ps here, and was not carried on.

A second branch, with one registered select in place of the four copies (so that the RTL matches what synthesis
builds), read -82.3 ps at the end of global route (rounds -80.0, -121.5, -113.6) and was stopped in detailed routing to
free the machine for A1. Neither branch is on main.
