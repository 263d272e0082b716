function-01: bench, coverage and mutants on the RTL
===================================================

``signoff run signoff/pge.toml --only lock,design,bench,coverage,mutants`` at commit 16ab4b5.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  coverage     3 of 3 items passed, 36 s
    PASS  bench        16 of 16 items passed, 36 s
    PASS  mutants      2 of 2 items passed, 190 s
            note: survivor 108 (control): rtl/pge_xpose.sv:383: 'drain_taking && drain_beat == 4'd15' stuck at 1 in
            '!drain_valid || (drain_taking && drain_beat == 4'd15)', in the logic of u_datapath.u_xpose.drain_done
    figures: bench_out_beats_per_kcycle=997 bench_tile_to_out_cycles=8

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bar
   * - out_beats_per_kcycle (workload, 24 tiles at 100 cycles)
     - 997
     - at least 990
   * - tile_to_out_cycles
     - 8
     - at most 13
   * - RTL lines covered
     - 98.2%
     - 90%
   * - RTL branches covered
     - 98.0%
     - 90%
   * - mutants caught, all modules
     - 30 of 30
     - 26
   * - mutants caught, control logic
     - 19 of 20
     - 14
   * - twelve runs together
     - 22 s
     - 40 s

Before this run the mutant simulation failed every run with no mutant on. Yosys turned the bridge's 32-bit merge
``word[32 * part +: 32] <= data`` into a negative part select, which the simulation of the Yosys netlist read as 0, so
the upper parts of every mask and pass-list word were lost (ARADDR 0x0034567a00 for 0x1234567a00 in the workload run).
The merge now uses a loop of constant selects, and source simulation was unchanged.

The surviving mutant holds ``drain_done`` high while a strip is still draining. That changes nothing at the ports
because a strip can only complete its fill in the cycle that the draining strip's beat 15 leaves, or after it, so the
term is implied by the fill condition beside it. No test can tell the two apart. It is listed here as a known survivor,
and the bars are met with it.
