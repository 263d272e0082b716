route-01: first routed layout
=============================

The flow from placement to GDS (``make final``), eight threads, on the working tree that was then committed as 84006e3,
except for one difference: in this run the clock tree stage gave its 177 added buffers the names of their nets. The
database was patched after the run by renaming those instances (``*_registers`` and ``*_clock`` to ``*_buffer``,
names only, nothing moved), the DEF, netlist and GDS were written again, and the stage now names them so itself.
Figures from the flow's own reports, with OpenRCX parasitics from the platform's rules.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - WNS / TNS at SS (ps)
     - hold at FF (ps)
     - other
   * - 4_place
     - 41,282
     - 6,759
     - +1.0 / 0
     - -3.6 (ideal clock)
     - RVT only
   * - 5_cts
     - 44,563
     - 7,306
     - +3.6 / 0
     - -5.2
     - 1,395 hold buffers; SLVT 5.3%
   * - 6_1_groute
     - 44,790
     - 7,341
     - -78.8 / -2,076 (wire estimate)
     - -27.6
     - overflow 0, antenna nets 0
   * - 6_2_droute
     -
     -
     -
     -
     - DRC markers 24,836, 5,739, ..., 0 after 50 min
   * - 6_final
     - 44,790
     - 7,341
     - +93.6 / 0 (extracted)
     - -21.3 / -1,685
     - GDS written

Clock tree on the final layout, from ``build/pge/reports/6_final_clock_*.txt``::

    clock   sinks    latest ps  earliest ps    skew ps          (SS)
    clk      8890        223.5        184.1       39.4
    staging   4097        212.4        185.8       26.7
    clock network pins 13491, worst slew 69.3 ps at ...g_bank\[0\].u_bank.u_macro_clock/Y, 13 pins over 60 ps
    clk      8890        168.6        141.1       27.5            (TT)
    clock network pins 13491, worst slew 47.1 ps ..., 0 pins over 60 ps
    clk      8890        137.7        117.0       20.7            (FF)

The tree on its first try, with the stock builder, reached 530 ps of insertion. Twenty-three inferred clock gates drove
33 to 265 registers each, and their deep branches made the builder pad the whole register tree. Those gates are now
cloned into about 150 gates of 16 to 32 registers before the tree is built, the SRAM clock pins are taken off and given
a buffer each on the nearest ungated leaf, and ungated register groups get one buffer to match the gate on gated ones.
The placement estimate then gave 398 ps and 98 ps of skew at SS. The extracted layout gives 224 ps and 39 ps, which meets
350 ps and 80 ps at every corner. The two estimates differ by a factor close to two, so these clock figures stand only
once sign-off's own extraction agrees (run full-01). No trunk on M6 and M7 was built: the stock builder works from the
port, with the double width and spacing rule on the root nets only.

Open after this run: hold at FF misses by 21 ps on 22 endpoints, mostly the inputs of mask bank 3 from the bridge's
write data and one scan input. Hold repair on extracted parasitics after routing, with an incremental route, is the next
stage to write.
