full-10: A0 on the RTL of a660606, with M6 and M7 derated less in global route
==============================================================================

The clone and build folder of full-09, with the stages up to the clock tree reused by their hashes (the same RTL,
synthesis, placement and tree databases). Two flow changes were made between its parts, each from what the part before
it showed:

* 4077161: global route derates M6 and M7 by 0.10 instead of 0.25 (M2 to M5 stay at 0.25).
* afe554f: the post-route repair round clears markers that its detailed route leaves, by routing again every net that
  such a marker names, up to three times in the round's session.

``make final THREADS=8`` ran from global route on at 4077161 (started 18:49), from the first extraction on at afe554f
(started 21:08, stopped at 22:25) and again at 1c749f6 (started 22:26), followed there by ``make signoff
RECORD=--record THREADS=8``.

* 1c749f6: the passes of afe554f move out of the repair round into sessions of their own (``flow/eco_markers.tcl``).

Cause
-----

The per-bin overflow that full-09 read in the band beside the mask banks was the clock roots' spacing rule, counted
in single gcells (``runs/full-09.rst``, "The congestion figures, read again"). The crowding is east-west over the
SRAMs. They block M1 to M4, so M6 is the only east-west layer over them, and with every layer derated by 0.25 the
global router gave M6 over the mask banks too little room for the mask banks' read data and the staging's column.
Routes over the mask banks then detoured: on full-09's first repair round, one column net ran 293.7 um for a
half-perimeter of 120.0 um. M6 and M7 carry no cell pins, so the derating that leaves room for pin access on M2 to M5
is not needed there. Derated by 0.10 they give the global router its real capacity.

Before and after, on full-09's tree database (a scratch global route without the extra iterations, and the flow's
global route stage):

.. list-table::
   :header-rows: 1

   * - global route
     - every layer 0.25 (full-09)
     - M6 and M7 at 0.10 (full-10)
   * - overflow on the first pass, clock-root gcells left out: horizontal, vertical
     - 1,678, 52
     - 304, 7
   * - guide length over half-perimeter, nets centred over the mask banks
     - 1.83
     - 1.28
   * - extra iterations to clear the overflow
     - 19
     - 5
   * - setup after the first route, and after the three rounds (ps, SS)
     - -352.4, -184.0
     - +20.9, +2.5
   * - hold at the end (ps, FF)
     - +5.7
     - +9.8
   * - stage time
     - 31 min
     - 6 min

The flow's global route at 4077161 wrote a database byte for byte equal to that of the scratch run with the same
settings (``cmp``), so the stage repeats at 8 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - TNS (ps)
     - hold, FF (ps)
     - note
   * - tree (full-09's database)
     - -3.2
     -
     - +3.9
     - 49,259 cells
   * - global route
     - +2.5
     - 0
     - +9.8
     - 49,509 cells
   * - detailed route, extracted
     - -26.1
     - -159.2
     - +0.5
     - 36 slew misses, 0 router markers, 45 min (full-09: -216.9 ps, 73 min)
   * - repair round 1 at 4077161, extracted
     - +8.1
     - 0
     - +5.3
     - 23 cells added, 29 moved or resized; the router stayed at 459 markers from its 3rd iteration to its 64th
   * - the same database after one marker pass (scratch run of afe554f's pass)
     - +9.5
     - 0
     - +5.3
     - 276 nets routed again, 0 markers, 38 min

Markers after the first repair round
------------------------------------

The first repair round at 4077161 added 23 cells, moved or resized 29 and routed 103 nets again, and its detailed
route had to start three times on DRT-1231 (two ``scan_en`` nets of the staging without an access point). Its third
start ended at 459 markers from the 3rd iteration to the 64th (191 shorts and 203 end-of-line keep-outs among them,
spread over the staging), and the later rounds, which found nothing to repair, passed the database on with them.

In a scratch session on that round's written database, the 276 nets that the markers name lost their wires and were
routed again: 0 markers after 7 iterations, in 38 minutes, and +9.5 ps of setup and +5.3 ps of hold on extraction. The
same pass inside the round's own session (afe554f) began from 3,900 markers instead of 3,441 and came back to the
same 459, so the run was stopped in its second pass. At 1c749f6 the pass runs from the written database in a session of its
own, and the flow's first round and its marker pass wrote databases byte for byte equal to the scratch run's
(MD5 ``4517e3f0...`` before the pass, ``0c381879...`` after it).

Stages at 1c749f6
-----------------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - result
   * - first repair round, as at 4077161
     - 23:07
     - 459 markers
   * - marker pass
     - 23:36
     - 276 nets routed again, 0 markers; +9.5 ps setup, TNS 0, +5.3 ps hold on extraction, no slew or capacitance miss
   * - second repair round, slew round
     - 23:40
     - no repair needed
   * - clock balance
     - 23:43
     - every tap kept: latest sinks 320.3 to 333.7 ps at SS, within 70 ps of the earliest (263.9 ps)
   * - clock repair round
     - 23:44
     - no repair needed
   * - final database and GDS
     - 23:46
     - 49,532 cells, 8,135.0 um2, 47.3% outside the SRAMs; +9.5 ps setup at SS, +5.3 ps hold at FF
   * - clock report, extracted
     - 23:49
     - ``clk`` 333.7 / 263.9 / 69.8 ps at SS (latest, earliest, skew), 262.4 / 212.7 / 49.7 at TT, 226.0 / 184.4 / 41.6
       at FF

The layout picture is ``runs/full-10/layout.png`` (``make picture DB=6_final``).

Sign-off
--------

``make signoff RECORD=--record THREADS=8`` at 1c749f6, started 23:49 on the final database above, beside A1's build
(record a1-09)::

    SIGNOFF PASS pge: 29 passed; not applicable: frozen, antenna, levels, faults, record

    PASS  slack       setup/func/SS: 0.0095 ns, u_datapath.u_out.in_accept_reg/QN to
                      u_datapath.u_xpose.u_staging.g_row[7].g_column[2].u_block.g_row[2].u_gate.u_cell_part2/ENA
                      hold/func/FF: 0.000655 ns, scan_in[7] to u_apb.apb_prdata[11]_reg/SI
                      setup/func/TT 0.16378 ns, setup/func/FF 0.23375 ns, setup/shift/SS 0.49319 ns
    PASS  electrical  slew/func/SS: 0 pins over; worst
                      u_datapath.u_xpose.u_staging.g_row[5].g_column[7].u_block.g_row[3].u_gate.u_cell_part2/ENA
                      0.3172 ns (at most 0.32)
    PASS  clocks      port_skew/func/SS/clk: 0.026785 ns (at most 0.05); slew/func/TT: 38.491 ps (at most 60)
    PASS  ir          drop/VDD 1.112 %, drop/VSS 1.2107 % (at most 2)
    PASS  power       126.2 mW on the run test=workload,seed=2, mode func, corner TT
    PASS  goals       bench_out_beats_per_kcycle 997, bench_tile_to_out_cycles 8, die_area_um2 30300
    PASS  mutants     30 of 30, control 19 of 20 (survivor 107, drain_done)
    PASS  coverage    lines 98.217 %, branches 98.025 %
    PASS  lock, design, bench (12 runs), gatesim (24 of 24), equiv, rtl, lvs, drc, routing, grid, macros, and the rest

``record`` is not applicable because the run wrote ``runs/signoff.csv`` (17 figures). Setup is 3.9 ps below release
1.0's (+13.4 ps), hold 4.4 ps below it (+5.1 ps, a different path), and the clock pin slew at TT fell from 59.8 to
38.5 ps.

Own checks
----------

On the same database and the command's parasitics, in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock, ``func`` and ``shift`` (identical)
     - SS 333.7 / 263.9 / 69.8 ps (latest, earliest, skew), TT 262.4 / 212.7 / 49.7, FF 226.0 / 184.4 / 41.6; ``pclk``
       93.4 to 126.4 ps at SS: pass
   * - floorplan
     - utilization 47.6% at floorplan, 53.2% after placement, frozen core and die; both planted cases caught
   * - scan flush
     - 64 bits through each of the 8 chains (99 to 1,274 flip-flops): pass
   * - SLVT
     - 4,823 of 49,532 cells, 9.74%: pass
   * - spares
     - every region 0.43 to 1.15% of its cell area, 84 spare flip-flops on chains: pass
   * - four-state reset
     - 555 ``clk`` cycles from reset release without an unknown output: pass
   * - planted faults
     - skew limit, clock-path slew, SLVT limit, removed spares, gated spare, swapped scan inputs and the four-state fault
       are each caught

The views (GDS, LEF, a Liberty model for each corner written in a session of its own, netlist, SPEF and both SDC files)
were written to ``build/pge/views``.

Release bars
------------

Afterwards, at 6ed267b (only A1's planner differs from 1c749f6), ``signoff run signoff/pge.toml --release -j 6`` ran in
the same clone on the same database, from 02:32 to 03:06, beside A1's build and sign-off (record a1-10)::

    SIGNOFF PASS pge: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt     equals build/pge/pge.power.toml
    PASS  record      19 of 19 items passed: every figure within its band of runs/signoff.csv
    PASS  slack       setup/func/SS 0.0095 ns, hold/func/FF 0.000655 ns (as above)

Hold at FF, traced
------------------

The worst hold path, ``scan_in[7]`` to ``u_apb.apb_prdata[11]_reg/SI``, reads +0.7 ps in the sign-off command and
+7.8 ps in the flow's final report (``build/pge/reports/6_final_hold.rpt``; the flow's worst, +5.3 ps, is another
path). The port's budget counts from the mean ``pclk`` arrival at the registers (``at_mean_arrival``), which takes the
register whose arrival lies nearest the mean, and the two extractions pick different ones: ``spare_19_flop_0/CLK`` at
51.4 ps in the sign-off command's FF run, ``u_apb.request_address[2]_reg/CLK`` at 57.1 ps in the flow. The
reference is 5.7 ps earlier in the sign-off run and the data reaches the SI pin 5.2 ps earlier (69.0 against 74.2 ps);
the capture clock at ``apb_prdata[11]_reg`` is 1.9 ps later there (54.9 against 53.0 ps) and the library hold time
0.1 ps larger, which makes up the 7.1 ps.

Not done
--------

A1 as rebuilt in this ``make signoff`` missed setup and one slew limit (record a1-09), so ``make signoff`` as a whole
exited with an error; A1 was rebuilt on this database with a new plan in a1-10. Hold at FF (+0.7 ps) and the worst
signal slew (317.2 of 320 ps) pass with little margin.
