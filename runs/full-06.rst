full-06: full-05 with the clock balance stage
=============================================

``make final THREADS=8`` at f622cac in a clone whose build folder was a copy of full-05's: every stage up to the slew
round has the same inputs by content, so those stages were not run again, and the clock balance stage
(``make clock-eco``) and the final stage ran on full-05's ``6_3_slew.odb``. Then ``make signoff RECORD=--record
THREADS=8`` in the same clone at 44221f9, with A1 built on this database (record a1-03).

Clock balance stage
-------------------

``flow/eco_clock.tcl`` read full-05's slew-round database with its extraction, found each tap's earliest and latest
sink at SS, and took the buffers ahead of the roots of the four taps whose latest sink came more than 70 ps after the
tree's earliest (244.0 ps)::

    tap           ahead  earliest ps    latest ps  action
    clk_tap_7         1        301.7        343.3  buffers ahead removed
    clk_tap_6         1        274.4        338.9  buffers ahead removed
    clk_tap_5         1        290.8        328.7  buffers ahead removed
    clk_tap_4         1        276.8        323.5  buffers ahead removed
    clk_tap_2         1        279.6        310.4  kept
    clk_tap_3         0        270.7        318.0  kept
    clk_tap_1         0        244.0        315.3  kept
    clk_tap_0         0        250.6        308.9  kept

The spine was routed again with its rule (0 router markers). On the new extraction setup read +13.4 ps and hold -16.5
ps at FF: paths launched from the four taps, now earlier, into the others. The repair round after it added 33 hold
cells and routed 66 nets again (0 markers).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - hold, FF (ps)
     - clock at SS: latest / earliest / skew (ps), flow's extraction
     - cells
   * - full-05 final
     - +10.6
     - +5.7
     - 343.3 / 244.0 / 99.3
     - 49,063
   * - buffers ahead removed, extracted
     - +13.4
     - -16.5
     -
     - 49,059
   * - repair round, final
     - +13.4
     - +5.2
     - 335.5 / 260.0 / 75.5
     - 49,092

At TT the flow's figures are 267.7 / 212.8 / 54.9 ps and at FF 234.0 / 185.2 / 48.8 ps.

Sign-off
--------

The command, 24 minutes at ``-j 8``, beside A1's build::

    SIGNOFF PASS pge: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

    PASS  slack       setup/func/SS: 0.013384 ns, u_datapath.u_xpose.u_staging.transposed_select[0]_reg/QN to
                      u_datapath.u_xpose.beat_data[28]_reg/D
                      hold/func/FF: 0.005143 ns, u_datapath.u_fill.gather_ready_reg/QN to
                      u_datapath.u_xpose.hold_data[2][57]_reg/SI
    PASS  electrical  slew/func/SS: 0 pins over; worst u_datapath.u_mask.masked_data[246]_reg/SI 0.3136 ns (at most 0.32)
    PASS  clocks      port_skew/func/SS/clk: 0.019303 ns (at most 0.05); slew/func/TT: 59.768 ps (at most 60)
    PASS  ir          drop/VDD 1.0999 %, drop/VSS 1.1907 % (at most 2)
    PASS  rtl, equiv, gatesim (24 of 24), mutants, coverage, bench, lvs, drc (0 violations), routing, power (124.6 mW)

Own checks on the same database and the command's parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - earliest (ps)
     - skew (ps)
     - full-05 insertion / skew
   * - SS
     - 335.5
     - 260.0
     - 75.5
     - 343.3 / 99.3
   * - TT
     - 267.7
     - 212.8
     - 54.9
     - 276.3 / 82.6
   * - FF
     - 234.0
     - 185.2
     - 48.8
     - 240.0 / 73.4

Both modes give the same figures. ``pclk``: 117.1 to 152.9 ps at SS.
