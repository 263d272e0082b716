function-a1: bench, coverage and mutants on the A1 RTL
======================================================

``signoff run signoff/pge_a1.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/a1-bench`` at commit
ae687ed, with ``eco/a1_rtl.patch`` and ``eco/a1_tb.patch`` applied to copies in ``build/a1`` by ``eco/a1.mk``.

::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 66 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 560 s
            note: survivor 109 (control): ../../var/cache/pge-build/a1/rtl/pge_xpose.sv:386: 'drain_taking && drain_beat
            == 4'd15' stuck at 1 in '!drain_valid || (drain_taking && drain_beat == 4'd15)', in the logic of
            u_datapath.u_xpose.drain_done
    figures: bench_out_beats_per_kcycle=997 bench_tile_to_out_cycles=8

.. list-table::
   :header-rows: 1

   * - figure
     - A1
     - bar
   * - out_beats_per_kcycle (workload, 24 tiles at 100 cycles)
     - 997
     - at least 990
   * - tile_to_out_cycles
     - 8
     - at most 13
   * - RTL lines covered
     - 98.2% (722 of 735)
     - 90%
   * - RTL branches covered
     - 98.0% (399 of 407)
     - 90%
   * - mutants caught, all modules
     - 30 of 30
     - 26
   * - mutants caught, control logic
     - 19 of 20
     - 14
   * - twelve runs together
     - 42 s (41 and 43 s in two earlier runs; A0 bench 48 s in the same hour)
     - about 40 s

The surviving mutant is the one that function-01 records for A0. It holds ``drain_done`` high while a strip still
drains, which the fill condition beside it already implies, so no test can reach it.

The A1 bench keeps the twelve runs of A0 under the same names and seeds, so the bench entries of
``eco/design_a1.json`` are those of ``design.json``. The new checks are folded into them:

.. list-table::
   :header-rows: 1

   * - check
     - run
   * - a tile's first gather raises ARVALID only with at least four credits free, counted by the memory model
     - every run
   * - the memory model lets bursts return one at a time, so that a first gather at the head meets one, two and three
       free credits (tile 1), two and then three (tile 2) and three (tile 3); it must wait 48 cycles each time, and
       issue within 3 cycles of the RLAST that frees the fourth; other gathers issue within 3 cycles of one freed credit
     - first_tile
   * - INT_STATUS.UNDERRUN against a port-level model (sink ready, no beat, between the run's first and last beat,
       outside the pause from the first tile's beat 255 to the second tile's first beat), after every walk and in
       mid-walk reads; a set bit is written with 0, then 0x3, and stays set each time, then cleared with 0x4, with
       ``irq`` low while only UNDERRUN is set
     - every run with a walk
   * - clear after a start from idle with the sink always ready (16 cycles of pause, no other gap)
     - workload
   * - a one-cycle gap: tile 2k completes at a chosen cycle, found in four probes (gaps of 0, 0, 4 and 1 cycles); a
       tile completing 10 cycles after the latest one that leaves no gap (gap of 10 cycles); the same with
       ``out_ready`` low through the gap (10 cycles, not set)
     - backpressure
   * - UNDERRUN set, then ``rst_n`` alone and both resets, each with a read of INT_STATUS from the first ``pclk`` cycle
       after the reset ends (answered at the first attempt, reads 0), then the reset values
     - core_reset, both_resets
   * - UNDERRUN set before the last of four ``presetn`` pulses and still set in the first read after it
     - apb_reset

The A1 bench on the A0 RTL
--------------------------

To see the new checks fail, the patched bench was run once on the unpatched ``rtl/`` through a scratch configuration
(``build/a1-bench-a0/pge_a1_on_a0.toml``, ``--only design,bench``). Eleven of the twelve runs fail, each first at the
credit check::

    FAIL  bench        5 of 16 items passed, 28 s
            fail run/test=workload,seed=2: BENCH FAIL memory at cycle 72205: ARVALID rose for the first gather of
            tile 1 with 1 read credits free, four required

A run stops at its first failure, so the same build was also run with the error limit lifted. The counts are failed
checks per run:

.. list-table::
   :header-rows: 1

   * - run
     - first gather with fewer than four credits
     - first gather not held (credit walk)
     - INT_STATUS
   * - workload
     - 23
     - 0
     - 0
   * - random
     - 16
     - 0
     - 4
   * - first_tile
     - 8
     - 6
     - 8
   * - late_burst, drain_stall
     - 13, 12
     - 0
     - 4, 4
   * - interleave
     - 5
     - 0
     - 2
   * - reset_phase
     - 0
     - 0
     - 0
   * - core_reset, apb_reset, both_resets
     - 18, 15, 9
     - 0
     - 1, 4, 1
   * - registers
     - 6
     - 0
     - 0
   * - backpressure
     - 34
     - 0
     - 19, and no one-cycle gap found

reset_phase has no walk and passes on both revisions. The workload and registers runs see no underrun, so on A0 they fail
only at the credit rule.

Hand edits of the A1 change
---------------------------

No mutant of the sign-off draw falls in the A1 logic, so twelve hand edits of ``eco/a1_rtl.patch`` were simulated with
the same bench in a scratch build (``build/a1-bench/hand``). Eleven fail at least one run:

.. list-table::
   :header-rows: 1

   * - edit
     - failing runs
   * - first gather needs 8 credits (``count[5:3]``)
     - first_tile, backpressure, workload (975 beats per 1000 cycles)
   * - first gather needs 2 credits (``count[5:1]``)
     - eleven runs
   * - every gather needs 4 credits
     - first_tile
   * - UNDERRUN never cleared
     - seven runs
   * - UNDERRUN without reset
     - core_reset, both_resets
   * - ``out_ready`` left out of the set condition
     - backpressure
   * - start-up window never closes, or never opens
     - nine runs, eight runs
   * - ``drained`` left out of the set condition
     - seven runs
   * - any write to INT_STATUS clears UNDERRUN
     - seven runs
   * - the window closes on the first tile's strip 0
     - seven runs
   * - the clear wins over a set in the same cycle
     - none

The last edit survives. The cycle in which the core takes an APB write cannot be seen at the ports, so no run places a
set in it, and the bench does not check that rule (the A0 bench leaves it open for DONE and RD_ERR as well).

Open
----

The runs take 41 to 43 s together on this machine under load, against about 40 s, and the A0 bench takes as long (48 s
in the same hour). Most of it is the thirteen mask bank loads of 1,024 APB writes each, about 2.7 s apiece. The A1
checks add no measurable time.

The bench cannot tell the RTL's start-up window from the one that the specification gives. The window opens while the
datapath is idle and closes after beat 3 of the second tile's strip 0 has left the staging, so it also covers the first
tile's beats and the second tile's first beats. A gap there with the sink ready would not set UNDERRUN, but the engine
gives no gap inside a tile in any run, so the difference does not show at the ports.

Gate-level simulation of A1 was not run.

Change 1 as a register
----------------------

Change 1 was rebuilt after a1-04 so that the four-credit test reads ``credit_upper``, a register loaded every cycle from
``|credit_count_next[5:2]`` (``eco/a1_rtl.patch``). The same sign-off run as above, in a separate clone with the new
patch in its first form (``first ? credit_upper : |credit_count``), gave::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 112 s
            note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 125 s
    PASS  mutants      2 of 2 items passed, 665 s
    figures: bench_out_beats_per_kcycle=997 bench_tile_to_out_cycles=8
             bench_out_beats_per_kcycle_at_latency_108=997 bench_out_beats_per_kcycle_at_latency_120=960

with lines at 98.2% (726 of 739), branches at 98.0% (401 of 409), 30 of 30 mutants caught over all modules and 19 of
20 in control logic (the same survivor 109). The runs took 53 s before the bench change below and 69 s after it with
the machine's load near 8, so the extra time is load. The four-state check on the patched RTL passed (555 cycles), and
its planted fault was caught. The final patch states the term as ``|credit_count & (!first | credit_upper)``, which
equals the first form in every reachable state and matches what the spare cells build. The A1 sign-off run a1-05 repeats
these checks on the final patch.

No mutant of the draw falls on the new lines, so nine hand edits of them were simulated with the twelve runs in a scratch
build:

.. list-table::
   :header-rows: 1

   * - edit
     - result
   * - first gather needs no credit, two credits, three credits
     - caught
   * - ``credit_upper`` reads the current count instead of the next one
     - caught
   * - first gather needs eight credits
     - caught by ``workload`` (975 beats per 1000 cycles), ``first_tile`` and ``backpressure``
   * - ``credit_upper`` ignores returns
     - caught by ``first_tile``
   * - ``credit_upper`` ignores issues
     - missed by the twelve runs, caught by the new check below
   * - reset value 0 instead of 32 in ``credit_count_next``, or its reset term removed
     - not caught, and no test can catch them: they change ``credit_upper`` only in the first cycle after a reset, when
       the gather queue is empty and nothing issues

The edit that ignores issues differs only when a tile's last gather takes the count from four to three and the next
tile's first gather reaches the queue head a cycle later. ``first_tile`` now sets that up: its credit walk has five tiles,
tile 3 ends with ARREADY low so that its last gather issues with exactly four credits free, and tile 4's first gather
must then be held for 48 cycles and issue within 3 cycles of the RLAST that frees the fourth credit. The edit fails it
(``BENCH FAIL memory at cycle 83983: ARVALID rose for the first gather of tile 15 with 3 read credits free, four
required``), and the A1 RTL passes.
