Sanicle-PGE design review
=========================

The plan was reviewed twice by reading it against the statement of work, working concrete cases through it. This table
keeps each finding with its failing case, its severity, what was done about it, and the bench run, model or flow run that
covers it. Bench runs are named by their ``+test`` argument in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A strip-0 write-through reloads a whole 16-flop block from a bus with one valid nozzle row, so 48 of the first 64
       nozzles are wrong.
     - serious
     - Each nozzle row of a staging block loads on its own enable, through a clock gate of its own.
     - ``first_tile`` (every beat of the first tile after idle, rows landing in random order)
   * - R2
     - A younger tile writes through while the tile next due is still incomplete, and either overwrites the staging or
       deadlocks.
     - serious
     - Only the tile in the group that the reader did not read last may write through.
     - Murphi ``xpose_r2`` (fails with the rule removed, shorter case than the review's), ``late_burst``
   * - R3
     - After the staging drains in mid-fill, the next tile completes with strip 0 unstaged and takes about 20 cycles to its
       first beat.
     - serious
     - Write-through and read-back of the due tile's strip 0 from the time the last strip of the tile before is in the
       staging, each line in the blocks that the draining strip frees. The read-back gives way to a write into its group
       until the staging is empty and comes first after that. A 64-bit staged mask.
     - ``drain_stall``: in its first two walks the data of a tile stops in mid-fill and returns 20 to 40 cycles after
       the tile before has left, and in 21 more walks the last burst of tiles 1 and 3 returns 0 to 20 cycles after
       (``+test=readback_race`` runs these alone), the run failing if such a tile is not counted as completing without
       contention. In eight more walks there, tiles 1 and 3 complete while the last strip of the tile before is leaving
       with ``out_ready`` low, and the run fails if one completes outside that strip. ``late_burst`` has a tile
       complete a few cycles after the tile before has left, and so have ``workload`` (its pass at 120 cycles),
       ``core_reset`` and ``both_resets`` in the A1 testbench. The 13-cycle bound is asserted in every run on every
       tile that completes without contention as the interface defines it.
   * - R4
     - With interleaved IDs a credit is freed and reissued while its last beat waits in the skid buffer, which then lands
       through the new slot contents.
     - serious
     - The slot is looked up at capture and each skid entry carries group, row and beat.
     - Murphi ``fill_r4``, ``interleave``
   * - R5
     - A short ``rst_n`` pulse between two ``pclk`` samples lets the core carry out a request that the APB side answers
       with PSLVERR.
     - serious
     - ``rst_n`` lasts at least 30 ns, the APB side fails every access it sees pending across a core reset, and the core
       acts only on a request that it has seen low since its reset.
     - ``reset_phase`` (``rst_n`` at 30 ns at each of ten ``clk`` phases with a mask write in flight)
   * - R6
     - The A1 hooks (free count, first-gather flag) would be removed by synthesis, and a spare flop on a gated leaf never
       clocks.
     - serious
     - A0 issues on the registered free count and allocates the group from the first-gather flag; spare flops hang on
       ungated leaves; signals stay on M2 and above.
     - ``tests/spare_check.py`` (every spare flop on an ungated leaf, passes on place-01); the A1 metal-only run, not built yet
   * - R7
     - The first floorplan could not hold its own contents in its outline.
     - serious
     - Utilization is defined over the core less SRAMs and pin channels; the tile-bank rows are stacked north and south
       of the staging.
     - place-01 at 47.9% and the CI floorplan check
   * - R8
     - The kit's SRAM models drive X without ``ce_in``, OR their writes and leave the 128x64 memory empty.
     - minor
     - Own behavioural models of the three macros; no unit relies on a macro holding its output.
     - ``random``, ``backpressure`` and gate-level simulation (gatesim passes in full-01)
   * - R9
     - The output pauses about 16 cycles after the first tile of a run.
     - minor
     - Stated in the interface; the throughput figure holds above 990 for passes of 16 tiles or more.
     - ``workload`` (``out_beats_per_kcycle``)
   * - R10
     - The kit has no mux cell for spare clusters.
     - minor
     - Spare clusters use AO22 and AOI22 with inverters.
     - ``tests/spare_check.py`` (all six kinds in every region, passes on place-01)
   * - R11
     - ``pclk`` leaf nets exist only in the APB region.
     - minor
     - ``pclk`` spare flops stay in that region.
     - ``tests/spare_check.py`` (spare flops on ``pclk`` only in the APB region, passes on place-01)
   * - R12
     - Every SRAM input needs about 50 ps of hold at every corner.
     - minor
     - Room for hold buffers in the pin channels and in the area estimate.
     - hold repair after the tree (route-01); hold at FF still misses by 20.8 ps in full-01, open
   * - R13
     - Counting every idle cycle with the sink ready sets the underrun bit at each start.
     - minor
     - Replaced by the definition of the second review, case 3.
     - the A1 bench run, not built yet

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A group released on its last strip read is written by a waiting beat while the sink stall makes that read repeat,
       so the repeat returns the next tile's pixels.
     - serious
     - Strip reads never repeat: a three-line holding buffer takes every returned line, and a read issues only when there
       is room for it.
     - ``backpressure`` (stalls placed in single cycles of a tile, among them the cycle after the last strip read)
   * - 2
     - The fall of ``rst_n`` reaches the synchronous resets unsynchronized, so for a cycle the core runs half reset.
     - serious
     - Two ordinary flip-flops after each reset synchronizer, so assertion reaches the core on a clock edge and is timed
       as a normal path.
     - ``core_reset``, ``apb_reset``, ``both_resets``, and setup timing of the reset nets
   * - 3
     - The A1 underrun bit as planned sets on every start from idle and misses gaps of up to 16 cycles.
     - minor
     - Redefined: the bit sets when the sink is ready and no beat is offered between a run's first and last beats, except
       in the start-up pause. The second-tile flag falls before the pause starts (it flagged all 16 pause cycles of the
       workload), so the pause is marked by a window flip-flop of its own, ``startup_window``, from idle until beat 3
       of the second tile's strip 0 has left the staging.
     - A1 bench: ``workload`` (bit clear after a start from idle), ``backpressure`` (set by a one-cycle gap and by a
       tile 10 cycles late, not set with the sink not ready), every walk (port-level reference); run function-a1
   * - 4
     - An SRAM write made by the core just before a core reset is answered with PSLVERR, although the word has changed.
     - minor
     - The interface states that such a write may or may not have taken effect and must be repeated.
     - ``reset_phase`` (response and memory word checked against the outcome table of the interface)

Review of the A1 patch
----------------------

The A1 patch was reviewed against the interface document's A1 rules, the plan's A1 section and the patch alone, by working
cases through it, with a four-state simulation of the patched RTL driven only at the ports (84 runs, a per-cycle reference
of the underrun rule built from port signals, and the four-credit rule checked at every tile's first burst). The checks
were seen to fail on A0 and on four broken copies of the patch. No timing, equivalence or gate-level run was part of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - item
     - case
     - severity
     - outcome
     - covered by
   * - A1
     - Three tapped terms are combinational in A0 and may not survive synthesis as nets: ``|credit_count``, ``drained``
       and ``status_clear``.
     - medium
     - The ECO maps each cone onto nets found in the routed A0 netlist, with the ``dp_idle`` flip-flop's D net standing
       for ``drained`` (same results in every reviewed case), and rebuilds a term that is missing.
     - equivalence of the A1 netlist with the patched RTL in the A1 sign-off run, not run yet
   * - A2
     - A cluster holds one NOR2, so the planned four NOR2 of change 1 would spread over four clusters next to the issue
       loop, and clusters have no tie cell.
     - medium
     - AO22 and AOI22 with paired inputs stand in for OR2, NOR2 and NAND2 (mappings proven by SAT): change 1 takes 6
       gates in 2 clusters, change 2 about 14 gates and 2 flip-flops.
     - gate count per change in the A1 ECO record, not landed yet
   * - A3
     - Change 1 adds a gate level to the issue loop, the set path starts at ``out_ready``, and the two new flip-flops
       on ungated leaves feed flip-flops that may sit behind clock gates (hold).
     - medium
     - Left to the ECO's timing.
     - setup at SS and hold at FF in the A1 sign-off run, not run yet
   * - A4
     - The used spare flip-flops stay in their chains and take D with ``scan_en`` low; A0 scan patterns will miscompare
       on A1.
     - low
     - Patterns are regenerated for A1.
     - scan flush of every chain on the A1 database, not run yet
   * - A5
     - Reset and X: the flag and the window have no reset pin; after core reset the flag is 0 and the window 1, and a
       core reset mid-run clears a set flag.
     - OK
     - None needed.
     - ``core_reset``, ``both_resets``, ``apb_reset`` of the A1 bench (run function-a1); the four-state run on A1, not run yet
   * - A6
     - Read path: bit 2 of the core's read data was always 0 for INT_STATUS in A0 and already crossed to the APB side;
       a set in the cycle of a write-1-to-clear wins; ``irq`` ignores the bit.
     - OK
     - The same-cycle case cannot be seen at the ports and is not checked by the A1 bench.
     - the A1 bench's INT_STATUS checks after every walk
   * - A7
     - Underrun rule: passes of 1, 2 and 4 tiles, late tiles (1 to 40 cycles), long latencies, interleaved returns,
       back-to-back runs and a reset mid-run give no mismatch against the rule.
     - OK
     - The window spans the whole first tile, which leaves no gap in A0, so nothing is missed.
     - ``backpressure``, ``random``, ``interleave`` of the A1 bench
   * - A8
     - A second tile 30 cycles late or more makes tile 2 start by write-through, with its own pause, which sets the bit.
     - low
     - This follows the rule; the interface's "pauses once" holds only with the memory on time.
     - not covered by a bench run
   * - A9
     - Four-credit rule at the boundary: held at 3 free credits, issued at 4, at most 28 other bursts outstanding, no
       deadlock since nothing else issues while a first gather waits.
     - OK
     - None needed.
     - ``first_tile`` of the A1 bench (1, 2 and 3 credits free), Murphi ``fill_a1`` and ``xpose_a1``

The patch changed after this review: run a1-01 showed that ``out_ready``, which arrives 450 ps into the cycle, cannot
reach the sticky flag through spare gates in the same cycle, so the underrun term is now registered beside the output
register (a third spare flip-flop, without reset) and the flag takes it one cycle later. The interface document says so,
and the changed patch was reviewed again (below).

Second review of the A1 patch
-----------------------------

The changed patch (as of commit eabc9e4) was reviewed against the interface document, the plan's A1 section and the A0
RTL that it touches, without the earlier review, the run records or the A1 testbench. The cases were worked by hand and
then run on a separate port-driven Icarus simulation that is not part of the repository: a per-cycle model of the
``UNDERRUN`` rule written from the interface text was compared with the flag in every ``clk`` cycle, and the credit rule
was checked at the AR port. It took 72 late-tile runs, 19 named cases and 36 random and multi-pass cases on A1 (all
passed, output data and AR order equal to A0's), 7 broken copies of the patch (5 caught, the other 2 are the margin of
B4) and a latency scan of 16-tile passes. The ECO netlist, gate-level and four-state behaviour, scan shift, out-of-order
return with late tiles and read errors together with ``UNDERRUN`` were not part of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - item
     - case
     - severity
     - outcome
     - covered by
   * - B1
     - A gap in cycle g: the registered term is set in g+1 and the flag from g+2. Start from idle with the sink ready,
       one-cycle gap, tile k+1 late by 1 to 24 cycles (k = 1, 2), ``out_ready`` low for 3 to 40 cycles, multi-pass walks.
     - OK
     - The flag matched the rule in every cycle of every run.
     - ``backpressure`` and ``workload`` of the A1 bench, at the ``INT_STATUS`` reads (4 cycles of tolerance). The exact
       set cycle is not covered.
   * - B2
     - Write of 1 to clear in cycle c against a gap in c-3 to c+1.
     - OK
     - A gap in c-1 or c leaves the bit set, an earlier one is cleared, as the interface says. No APB read can see the
       single clear cycle that a gap in c leaves.
     - not covered (the A1 bench treats the bit as unknown near a clear)
   * - B3
     - Resets: the registered term has no reset. Core reset mid-run with the flag set, core reset one cycle after the
       term rose, both resets, APB reset alone, power-up with ``out_ready`` unknown.
     - OK
     - The flag is 0 from the first reset cycle, the term from the third. Nothing is left when the core leaves reset
       about 30 cycles later. An APB reset alone keeps the bit.
     - ``core_reset``, ``apb_reset``, ``both_resets`` of the A1 bench; the reset between term and flag and power-up X
       are not covered
   * - B4
     - End of the start-up pause: the window closes when beat 3 of the second tile's strip 0 has left the staging.
     - OK
     - The window closes two cycles after the second tile's first beat is offered. Broken copies that close on beat 1 or
       2 pass, one that closes on beat 0 sets the bit in every pause: two cycles of margin.
     - ``workload`` and the ``INT_STATUS`` check after every walk; the margin is not covered
   * - B5
     - The run's last beat: ``drained`` and ``out_valid`` come from the same output register.
     - OK
     - No set after the last beat, also with ``out_ready`` low over it.
     - the ``INT_STATUS`` check after every walk of the A1 bench
   * - B6
     - A gap inside a run's first tile would not set the bit, since the window spans that tile.
     - OK
     - A0 gave no such gap in any run, which the plan states.
     - not covered
   * - B7
     - Four-credit rule with 1, 2, 3 and 4 credits free, latency 20 to 200, deadlock.
     - OK
     - Held at 1 to 3, issued at exactly 4, at most 28 other bursts outstanding. No deadlock, since a held gather blocks
       only the queue behind it.
     - ``first_tile`` of the A1 bench and its memory model's check on every first burst
   * - B8
     - Throughput near the latency limit: the rule holds back three credits of four beats each.
     - medium
     - A1 keeps the full rate only up to about 110 cycles of read latency, where the interface gave 120 for both
       revisions; above it every tile leaves a gap and ``UNDERRUN`` sets. The 990 figure at 100 cycles is still met.
     - the interface now gives A1's limit; the A1 bench's ``workload`` run repeats its pass at 108
       and 120 cycles (997 and 960 beats per 1000 cycles, the second checked to stay below 990)
   * - B9
     - Clocking, scan and X of the three new flip-flops, which have no enable and no reset.
     - OK
     - Hold and reset sit in the D logic, X is gone by the third reset cycle. The netlist side was not part of the review.
     - the four-state run and scan flush on the A1 database in the A1 sign-off
   * - B10
     - Status read path and ``irq``.
     - OK
     - Bit 2 takes the existing ``acknowledge_data`` crossing, ``INT_ENABLE`` bit 2 reads 0, ``irq`` ignores the bit.
     - ``registers`` and ``backpressure`` of the A1 bench
   * - B11
     - Flip-flop count of change 2 in the plan's gate estimate.
     - low
     - The estimate said two flip-flops, the patch uses three (window, registered term, sticky bit). A2 above gave the
       same count.
     - plan corrected
   * - B12
     - Reset cycle from which the registered term is 0.
     - low
     - The plan and the patch's comment said the second reset cycle. It is the third, which does not change the function.
     - plan and patch comment corrected

Third review of the A1 patch
----------------------------

Change 1 was rebuilt after run a1-04 so that the four-credit test reads a register, ``credit_upper``, loaded every cycle
from ``|credit_count_next[5:2]``. That version of the patch was reviewed against the statement of work, the plan, the
interface document and the A0 RTL that it touches, without the earlier reviews, the run records or the testbench. The
cases were worked by hand and then proved with SymbiYosys on ``pge_fill`` alone, from any start and with no reset
assumed, in a scratch copy that is not part of the repository: ``credit_upper`` equals ``|credit_count[5:2]`` after
every clock edge (PDR), and the issue term equals ``first ? |credit_count[5:2] : |credit_count``. Two broken copies
(the reset term of ``credit_count_next`` removed, the constant 32 changed to 0) and one with the register loaded only
on ``issue`` fail the proof, as they should. No bench, gate-level, four-state, scan or timing run was part of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - item
     - case
     - severity
     - outcome
     - covered by
   * - C1
     - ``credit_upper`` against the count: reset, the cycle reset ends, a one-cycle reset, reset in mid-traffic, an issue
       together with a credit return (3-1+1, 4-1, 3+1).
     - OK
     - Both registers load the same next value on every edge, so they agree without any reset or earlier state.
     - the proof above; ``first_tile`` of the A1 bench
   * - C2
     - The rule shows only when a first gather meets one to three free credits, which the 100-cycle workload never does.
     - medium
     - A directed run is needed for mutants such as the select stuck at the A0 rule. Hand edits showed that one which
       ignores issues in ``credit_upper`` passed every run, so ``first_tile`` gained a case in which a tile's last gather
       takes the count from four to three just before the next tile's first gather.
     - ``first_tile`` of the A1 bench (held at one to three, issued at four, at most 28 outstanding), on the RTL and in
       gatesim on the A1 netlist; ``runs/function-a1.rst``
   * - C3
     - The interface states the rule as a necessary condition only, so a copy that waits for eight credits meets it.
     - medium
     - Such a copy fails ``first_tile``, which checks that the gather issues when the fourth credit returns.
     - ``first_tile`` of the A1 bench
   * - C4
     - The reset term of ``credit_count_next`` changes no output: after reset the queue is empty, so the decision does
       not read ``credit_upper`` before its first normal load.
     - low
     - Mutants of the term and of the constant 32 are equivalent. The term stays, because the spare flip-flop's D comes
       from the count registers' D pins, which hold the reset.
     - hand edits in ``runs/function-a1.rst``: reset value 0 and the reset term removed pass every run, as this
       case predicts (the sign-off draw has no mutant on these lines)
   * - C5
     - The spare flip-flop must load on every ``clk`` edge. One gated by ``issue`` keeps its power-up value after reset
       and can deadlock a waiting first gather.
     - medium
     - The planner refuses a count register or spare flip-flop that is not on an ungated ``clk`` leaf.
     - ``flow/scripts/a1_plan.py``; ``tests/spares_record.py`` (used spare flip-flops on ungated leaves, with its planted
       fault)
   * - C6
     - Timing: the spare's D is two gates and a route after the count registers' D, the loop's latest point.
     - medium
     - The count registers' D pins had about 305 ps to spare at SS in full-07 and 242 ps in full-10. The D logic and the
       flip-flop come from one spare cluster, the one nearest the count's D drivers.
     - A1 sign-off timing at SS and FF (run a1-10 on the current A0: the spare flip-flop's D +94.9 ps at SS, the
       block +9.2 ps at SS and +0.7 ps at FF; a1-07 on release 1.0's A0: +12.0 ps at SS, +5.1 ps at FF)
   * - C7
     - The D logic is right only if the count registers' D pins carry the count in true polarity.
     - medium
     - A flip-flop's D is its next state by definition, and the planner checks the D logic on the four D nets. The
       decision takes QN, ``credit_count[5:2] == 0``, into an AO22 as an OR term.
     - the planner's cone check; equivalence of the A1 netlist with the patched RTL
   * - C8
     - A decision built as ``|count & (!first | credit_upper)`` differs from the RTL's multiplexer in an unreachable state
       (count 0, ``credit_upper`` 1), which register-matched equivalence would report.
     - low
     - The RTL now states the term in that form, which equals the rule in every reachable state and is what the spare
       mapping builds.
     - equivalence of the A1 netlist with the patched RTL
   * - C9
     - Scan: after a scan load ``credit_upper`` may disagree with the count until the next functional edge, and the count
       with ``credit_free`` until a reset.
     - low
     - A core reset is needed after scan test before functional use, as for every other register.
     - the integration notes; scan flush on the A1 database
   * - C10
     - Four-state: ``credit_upper`` is known from the first reset edge, since the reset term forces the next count.
     - OK
     - No unknown control output is added.
     - the four-state check on the patched RTL
   * - C11
     - Change 2.
     - OK
     - Its hunks are unchanged.
     - none needed

Seed soak
---------

Every bench run was run again with 500 more seeds (``make soak``, run soak-01). The one finding:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A tile whose sink stalls after its last R beat was counted as completing without contention, so
       ``tile_to_out_cycles`` could pass 13 with the engine on time (``core_reset`` seed 1028: ``out_valid`` 9 cycles
       after the last R beat, the handshake 14 cycles after it, after 6 cycles of ``out_ready`` low).
     - low (the figure's definition; no RTL change)
     - The interface document and the bench count a tile only when the sink also stays ready from its last R beat to
       its first output beat.
     - ``make soak`` and ``make a1-soak`` (soak-01, 6,000 runs each); ``workload`` fails on a copy of ``pge_xpose``
       that takes a tile six cycles late (soak-01)
