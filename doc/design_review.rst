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
     - Read-back of landed strip-0 rows as soon as the staging is empty, with priority over the skid buffer, and a 64-bit
       staged mask.
     - ``drain_stall`` (13-cycle bound asserted on every tile that completes without contention)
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
       in the start-up pause, which the datapath's second-tile flag marks.
     - the A1 bench run, not built yet
   * - 4
     - An SRAM write made by the core just before a core reset is answered with PSLVERR, although the word has changed.
     - minor
     - The interface states that such a write may or may not have taken effect and must be repeated.
     - ``reset_phase`` (response and memory word checked against the outcome table of the interface)
