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
