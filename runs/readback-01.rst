readback-01: strip 0 of the due tile built while the tile before drains
=========================================================================

A tile that completed just after the staging had emptied took up to 23 cycles from its last R beat to its first
output beat, against the limit of 13. The bench did not see it, because its latency check counted a tile as completing
without contention only when its last R beat came at least 16 cycles after the tile before had left the port, a
condition that the interface's definition does not have.

Cause
-----

In ``pge_xpose`` the write-through and the read-back of the due tile's strip 0 began only once the last strip of the
tile before had left the staging completely (``staging_empty`` required ``!drain_valid``). The read-back then issued
three lines in four cycles, since its room counted its own lines in flight. A tile that completed in the 20 or so
cycles after the staging emptied waited for the rest of its read-back and then for the take and promote steps.

Fix
---

a660606 starts the write-through and the read-back as soon as the reader has put the last strip of the tile before
into the staging. A written-through row and a read-back line wait, like the reader's lines, for the beat of the
draining strip that frees their blocks. The read-back's room counts the head that leaves in the same cycle. While the
tile before drains, a read-back gives way to a write into the same group, and once the staging is empty it comes
first. A tile that completes before any of its rows has been covered is read from its group like any other.

The first version gave the read-back priority from the start. It met the bound, but at full rate every tile then
completed during the drain of the one before, with its read-back taking input cycles, and the ``workload`` rate fell
to 943 (scratch bench, at least 990 required). Giving way to writes until the staging is empty kept 997, and the start-up
pause grew from 16 to 18 cycles, since a read-back of every line ends two cycles later than a strip read. Reading a
tile with nothing covered from its group brought the pause back to 16.

The bench (1d422cb) now counts a tile whose previous tile's last beat was offered at the output by the cycle of its
last R beat, and ``drain_stall`` ends with 21 walks in which the burst of nozzle 63 of tiles 1 and 3 is held until
the tile before has left, plus N = 0 to 20 cycles.

Results
-------

The directed walks, A0 and A1 alike (tiles 1 and 3 give the same figure):

.. list-table::
   :header-rows: 1

   * - N
     - cycles before (RTL of 37ef625)
     - cycles after (a660606)
   * - 0
     - 23
     - 8
   * - 1 to 4
     - 19
     - 8
   * - 5 to 8
     - 15
     - 8
   * - 9 to 12
     - 12
     - 8
   * - 13 to 16
     - 9
     - 8
   * - 17 to 20
     - 8
     - 8

A pass of 16 tiles, bursts in order, the sink always ready, worst tile-to-output over the tiles that complete without
contention and output beats per 1000 cycles (scratch bench with the new definition, outside the repository):

.. list-table::
   :header-rows: 1

   * - read latency
     - A0 before
     - A0 after
     - A1 before
     - A1 after
   * - 100 to 110
     - 8, 996
     - 8, 996
     - 8, 996
     - 8, 996
   * - 112
     - 8, 996
     - 8, 996
     - 8, 988
     - 8, 988
   * - 118
     - 8, 996
     - 8, 996
     - 23, 967
     - 8, 966
   * - 120
     - 8, 996
     - 8, 996
     - 15, 959
     - 8, 959
   * - 122
     - 8, 996
     - 8, 996
     - 10, 953
     - 8, 953
   * - 124
     - 8, 981
     - 8, 978
     - 8, 940
     - 8, 932
   * - 130
     - 19, 935
     - 8, 914
     - 19, 903
     - 8, 903

Up to the full-rate latency the output rate is unchanged. Above it, where each tile completes after the tile before
has left, the read-back that comes first holds input beats, and A0 at 130 cycles gives 914 against 935.

With the bench of 1d422cb on the RTL before the fix, ``late_burst`` failed on both revisions (19 cycles), and on A1 also
``workload`` (15 cycles in its pass at 120 cycles of latency), ``core_reset`` (16) and ``both_resets`` (27). On
a660606 every run passes on both revisions::

    PASS  bench        16 of 16 items passed
    figures: bench_out_beats_per_kcycle=997 bench_workload_start_ns=71922 bench_workload_end_ns=78494
             bench_tile_to_out_cycles=8
    A1:      bench_out_beats_per_kcycle=997 bench_out_beats_per_kcycle_at_latency_108=997
             bench_out_beats_per_kcycle_at_latency_120=960 bench_tile_to_out_cycles=8

The A1 ``workload`` run gives a start-up pause of 16 cycles, as before. Before the bench change was committed, 25 more
seeds of each of the twelve runs on each revision (seeds 2000 to 2024, 300 runs a revision) were run on a660606 in a
scratch copy of the earlier bench with the 16-cycle distance removed from its latency check. All passed, with no tile
over the bound.

``make ci-function`` on 1d422cb, and the same groups on A1: coverage 98.2% of lines and 98.0% of branches (A1 98.2% and
98.0%), mutants 30 of 30 and 18 of 20 in control on both revisions. Besides the known survivor in ``drain_done``, a new
one survived in ``fill_taken``: with its hold term stuck at 0, the register is high only in the cycle after a
written-through tile is taken, which matters only when such a tile is taken while read-back lines are still on their
way into the staging. No run of the bench made that happen.

271558d adds eight walks to ``drain_stall`` in which tiles 1 and 3 hold their last bursts until the next tile's first R
beat plus 8 cycles while ``out_ready`` falls for 30 or 40 cycles in the last strip of the tile before, so that they
complete while that strip leaves (the walk fails otherwise). On the real design::

    readback race: rows 60-63 held, out_ready low from beat 240, tile 1 complete 26 cycles before tile 0 left
                   (19 after its last strip was offered) and out 29 cycles later, ...
    readback race: rows 0-3 and 60-63 held, out_ready low from beat 252, tile 1 complete  3 cycles before tile 0 left
                   (42 after its last strip was offered) and out  8 cycles later, ...

With mutant 95 on, the run stops at the first of them::

    BENCH FAIL at cycle 602018 (602018500): walk stalled: 1024 beats due, 32 bursts outstanding, 96 AR expected

The mutation check on that bench (in a worktree at 1d422cb with the change, the content of 271558d): mutants 30 of 30
and 19 of 20 in control, with only the ``drain_done`` survivor left; bench 16 of 16 on A0 and A1, figures unchanged.

``make soak`` and ``make a1-soak`` with ``SOAK_SEEDS=25 SOAK_FIRST=3000`` on the bench of 271558d (the sign-off
command's own bench, 300 more runs a revision)::

    A0: PASS  bench        304 of 304 items passed
    A1: PASS  bench        304 of 304 items passed
