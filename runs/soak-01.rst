soak-01: every bench run with 500 more seeds
============================================

The committed bench names each of its twelve runs once, with a fixed seed. The soak runs each of them again with the
seeds 1000 to 1099 (1,200 runs a revision, the default), and later 1100 to 1499 (4,800 runs), through the sign-off command's own bench (``make soak``, ``make a1-soak``:
``tests/soak/seeds.py`` writes a design file with those runs into the build folder, and ``signoff run ... -D
design_file=... --only bench`` runs it). 1,200 runs took 12 to 13 minutes at 6 jobs.

First soak: one miss
--------------------

On A0's RTL and bench as of f951998 (in a scratch clone, with the soak's make rule not yet committed)::

    FAIL  bench        1203 of 1204 items passed, 731 s
            fail run/test=core_reset,seed=1028: BENCH FAIL at cycle 93757 (93757500): tile 0 completed without
            contention at cycle 93742, first beat 14 cycles later (limit 13)

The run was repeated with a per-cycle print of the stream handshake and of the reader in ``pge_xpose`` (a scratch copy
of the bench, not committed). After the core reset, the first tile of the next walk took its last R beat at cycle
93742 with the sink ready through the 16 cycles before it, so the bench counted it as a tile without contention. The
reader took the tile at 93746 and ``out_valid`` rose at 93751, 9 cycles after the last beat. The sink then held
``out_ready`` low from 93751 to 93756, and the first beat's handshake came at 93757, 14 cycles after the last beat::

    cycle   out_valid out_ready  take reader_busy
    93742   0         1          0    0            last R beat of tile 0
    93744   0         0          0    0
    93745   0         0          0    0
    93746   0         1          1    0            reader takes the tile
    93751   1         0          0    1            first beat offered
    ...     1         0                            sink not ready for 6 cycles
    93757   1         1          0    1            handshake: 14 cycles after the last R beat

The engine did its part in 9 cycles (the pipeline's 8, and one more while the sink was not ready before the take). The
miss was in the definition of the figure: the interface document counted a tile as completing without contention
when the sink was ready through the 16 cycles before its last R beat, and said nothing of the cycles after it, while
the figure is measured to the first beat's handshake, which the sink can delay by as long as it likes. The interface
document (``tile_to_out_cycles``) now also asks that the sink stay ready from the last R beat to the first output beat,
and the bench's latency check counts a tile only then (``tb/pge_tb.sv``, with the last cycle of ``out_ready`` low kept
by ``tb/pge_tb_sink.sv``). The A1 bench patch was made again over the changed files; its added and removed lines are
unchanged.

With the changed bench, the same run passes (``core_reset`` seed 1028: 0 tiles without contention). On the twelve
committed runs the tiles that the check counts are unchanged but in ``interleave`` (1 to 0) and ``apb_reset`` (5 to 1),
and ``workload``, ``first_tile``, ``late_burst``, ``drain_stall``, ``both_resets``, ``registers`` and ``backpressure``
still count the same tiles. The changed check was seen to fail on a bad input: with ``group_full`` set six cycles late
in a scratch copy of ``pge_xpose``, ``workload`` seed 2 fails with "tile 0 completed without contention at cycle
72326, first beat 14 cycles later (limit 13)".

Soak on the changed bench
-------------------------

``make soak THREADS=6`` and ``make a1-soak THREADS=6`` at 0e5efb6, in a fresh clone::

    A0  PASS  bench  1204 of 1204 items passed, 720 s
    A1  PASS  bench  1204 of 1204 items passed, 787 s

(1,200 soak runs and the bench's four other items each.) The soak's own figures, from its workload runs, are
``bench_out_beats_per_kcycle`` 997 and ``bench_tile_to_out_cycles`` 8, and for A1 997 and 960 at read latencies of 108
and 120 cycles.

Then ``make soak THREADS=6 SOAK_SEEDS=400 SOAK_FIRST=1100`` and the same for ``a1-soak``, at 0f78e2d in the same
clone, ran seeds 1100 to 1499, 4,800 runs a revision, beside a full flow run::

    A0  PASS  bench  4804 of 4804 items passed, 3616 s
    A1  PASS  bench  4804 of 4804 items passed, 3404 s

So each of the twelve runs has passed with 500 seeds besides its own, on each revision, with the changed bench.

In the same clone, ``make ci-function`` ran the committed bench, coverage and mutants on the changed bench: bench 16
of 16, coverage 98.2% of lines and 98.0% of branches, mutants 30 of 30 and 19 of 20 in control (the same survivor,
``drain_done``, as in function-01), figures 997 and 8, as before the change.
