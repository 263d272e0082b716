Sanicle-PGE plan
================

Sanicle-PGE is the pass gather engine of one printhead: it reads the band rows that the head's 64 nozzles cover, one
128-byte burst per nozzle row and tile, parks them in a two-tile buffer, turns each tile into columns through a register
transpose, applies the pass mask and streams two columns of 64 nozzles per beat to the head data formatter. One 256-bit
beat comes in and one goes out every ``clk`` cycle, 32 GB/s at 1.0 GHz, which matches the LPDDR5-8000 x32 channel that
each engine owns. The ports, registers and the outcome of every conflict are in the interface document; this document
gives how the block is built and why its sizes are what they are.

The block is hardened flat as level ``pge``.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``pge_apb``
     - ``pclk``
     - APB4 completer, ID register, request side of the register crossing
   * - ``pge_bridge``
     - ``clk``
     - acknowledge side of the crossing, core registers, pass-list and mask access ports, interrupt
   * - ``pge_seq``
     - ``clk``
     - pass sequencer, pass-list SRAM, gather address generation, gather queue
   * - ``pge_fill``
     - ``clk``
     - read credits, AXI AR and R channels, slot table, R skid buffer, group ownership, tile buffer writes
   * - ``pge_tile_buffer``
     - ``clk``
     - eight 256x64 banks in two groups, write and read rotation
   * - ``pge_xpose``
     - ``clk``
     - strip reader, read holding buffer, write-through and read-back, staging array, column select
   * - ``pge_mask``
     - ``clk``
     - four 256x128 mask banks and the mask AND
   * - ``pge_out``
     - ``clk``
     - output skid buffer at the east pins
   * - ``pge_sram_*``, ``pge_clock_gate``, ``pge_sync``, ``pge_reset_sync``
     - either
     - wrappers around the kit's SRAMs, clock gate and flip-flops

Fixed geometry
--------------

An input beat is 128 pixels of one row and a tile row is 512 columns, so one burst of four beats carries one tile row and
a tile is 64 bursts or 256 beats. An output beat is two columns of 64 nozzles, so a tile also leaves as 256 beats. Band
base and row stride are multiples of 128 bytes and tiles start on 512-column boundaries, so every burst is 128-byte aligned
and never crosses a 4 KB boundary.

Pass sequencer
--------------

A start reads descriptor ``CTRL.FIRST`` (two pass-list words, one cycle each). The sequencer then forms the row step
``INTERLEAVE * STRIDE`` by shift and add, one multiplier bit per cycle (8 cycles), so no multiplier sits in a 1 ns path.
For each tile it walks the 64 nozzles, adding the row step to a 40-bit row address each cycle, and pushes one gather per
cycle into a four-entry registered queue that runs to the west column. A gather carries the burst address, the nozzle row,
a first flag (nozzle 0, the first gather of a tile), the pass's mask bank and a last flag (the tile is the last of its
pass). The next descriptor is read while the last tile's gathers drain from the queue. The queue is far faster than the
credits, which allow one gather every four cycles on average, so the descriptor step never shows at the output.

The walk ends after the descriptor with ``LAST`` set or after entry 63. ``BUSY`` stays set until the last beat of the walk
has left the output port. The pass list SRAM's port is the sequencer's while ``BUSY`` is set and the APB's otherwise.

Per mask bank the sequencer keeps a count of passes in flight, raised when a descriptor that selects the bank is loaded
and lowered when ``out_last`` of that pass is accepted. A bank with a count of zero is free for APB access.

Fill scheduler and read credits
-------------------------------

Each gather takes a free ID as its credit. A slot table indexed by ID holds the tile group, the nozzle row and the count of
beats received. The input register takes RID, RLAST, RRESP and RDATA straight from the pins. In the next cycle the slot is
looked up and the beat is written into the R skid buffer with its resolved place (group, row, beat number) beside the data.
The RLAST beat frees its credit in the same cycle, and the credit can be issued again in the next one. A beat waiting in the
skid buffer therefore never needs its slot again, which is what makes reuse safe when IDs interleave (review finding R4).

Issue is decided on a registered count of free credits. A0 issues when ``count != 0``. The first gather of a tile also
allocates the tile's group, and it may issue only when

* the group's previous tile (two tiles back) is complete, that is all its 256 beats are written, and
* the group has no tile waiting for it already.

The first rule prevents a deadlock: without it a beat of tile ``k + 2`` could wait at the head of the skid buffer for a
group whose tile ``k`` still lacks a beat behind it. The A1 change to "four free credits for a first gather" is
``first ? |count[5:2] : |count`` on these live nets.

Group ownership
~~~~~~~~~~~~~~~

Each group is in one of these states:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - ``IDLE``
     - no tile
   * - ``FILL``
     - a tile is allocated and its beats are written as they come
   * - ``FULL``
     - all 256 beats are written; the strip reader owns the group until it issues the tile's last strip read
   * - ``FULL`` with a reservation
     - as ``FULL``, and the next tile for the group is allocated; its beats wait at the head of the skid buffer

The reader releases a group in the cycle after it issues the last strip read, and the waiting tile's beats may be written
in that cycle. A first gather that allocates a group in the cycle of its release sees the released state, so the group goes
straight to ``FILL`` for the new tile. A group is never written and read in the same cycle, because every bank has one port. The release comes
only after the last strip read is issued, and issued reads never repeat (see the holding buffer below), so no write can
meet an unfinished read.

Tiles alternate between groups in issue order. The reader takes them in the same order, so the tile next due for output is
always the one in the group that the reader did not read last.

Tile buffer
-----------

Group 0 (banks 0 to 3) and group 1 (banks 4 to 7) each hold one tile. A 64-bit word holds 32 consecutive pixels of one row.
Word ``w`` (0 to 15) of row ``r`` lies in bank ``(w + r) mod 4`` of its group at address ``{r, w[3:2]}``. A beat ``b`` of row
``r`` brings words ``4b`` to ``4b + 3``, which land in four different banks at address ``{r, b}`` after a rotation by
``r mod 4``. A strip read takes word ``s`` of rows ``4t`` to ``4t + 3``, which also lie in four different banks, at addresses
``{4t + i, s[3:2]}``, and is rotated back by ``s mod 4``. So both a row write and a column read use all four banks of a group
once.

Transpose
---------

Staging depth
~~~~~~~~~~~~~

A strip of 32 columns cannot leave until all 64 rows of it have been read, and each read brings 32 pixels of one row. So
64 by 32 pixels (4,096 bits) must be resident, which is two arrays of 64 nozzles by 16 columns. Sixteen columns per array is
the smallest depth at which one beat per cycle holds, and eight would halve the rate. The staging parameter is therefore 16.

Staging array
~~~~~~~~~~~~~

The staging is a 16 by 16 grid of blocks, each 4 nozzles by 2 columns (16 flip-flops). The reader reads a strip in 16
cycles, one row group of 4 nozzles per cycle, while the previous strip leaves in 16 cycles, one column pair per cycle.
Even strips are stored as written, so row group ``t`` fills block row ``t``. Odd strips are stored block-transposed, so row
group ``t`` fills block column ``t``. In both cases the blocks that a strip fills in its ``t``-th line are the ones that the
previous strip emptied in its ``t``-th beat, so the 64 by 32 array carries the stream without a spare copy. A tile has 16
strips, so strip 0 of every tile is even.

Each block has a 2:1 data select, and each nozzle row of a block (4 flip-flops) loads on its own enable, because the
strip-0 write-through writes one nozzle row at a time (review finding R1). The enable is a clock gate for each nozzle row
(1,024 gates). The first layout had one gate for each block with a hold leg for each row, and sign-off run full-01 read
149 ps of clock slew at TT behind those gates against the limit of 60: a block's 16 flip-flops stood up to 86 by 60 um
apart, pulled to the four write lanes and two column segments that they serve, while a row's 4 flip-flops share their
lane and segment. Each 16-bit output segment selects among the 31 blocks of its block row and block column.

A staging line ``t`` may be written only once the previous strip's beat ``t`` has been taken by the mask stage. The line
counter of the writer and the beat counter of the reader of the staging are compared every cycle.

Read holding buffer
~~~~~~~~~~~~~~~~~~~

The reader issues a strip read only when there is room for its data in a three-line holding buffer between the banks and
the staging, counting the reads still in flight. Returned data is always captured, so an issued strip read never repeats,
and the reader may release a group as soon as its last read is issued. A stalled sink then only stops the reader, never a
bank (second review, case 1).

Write-through and read-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without contention the first output beat must follow a completed tile within 13 cycles, and a strip read alone takes 16, so
the tile next due for output builds its strip 0 in the staging before it completes. Once the reader has put the last strip
of the tile before into the staging, the due tile writes word 0 of each of its landing beats 0 into its staging row as
well, and a 64-bit staged mask records the row. Only that tile may write through, never a younger one, even when beats
return out of order (review finding R2). Strip 0 goes into the blocks that the draining strip frees, so a row is written
through only after the beat of its line has left, and a row that lands earlier is left to the read-back.

The strip-0 rows that landed before the write-through began are read back from the tile's group, one line (four rows) a
cycle, and each line again waits for its beat to leave. At most 16 reads are needed. The read-back and the skid buffer
share the group's banks. While the tile before still drains, a read-back gives way to a write into the same group, so a
tile that is still landing at full rate keeps its input rate. Once the staging is empty, the read-back comes first and
the skid buffer holds its head beat for that cycle if the beat is for the same group. Read-back must not wait for cycles
without writes then, since with data returning every cycle that would let the tile complete into an empty staging with
rows missing. When the tile completes with all 64 rows staged, the output starts at once and the reader begins at strip 1
(review finding R3). A tile that completes with rows still missing first finishes its read-back and then starts at
strip 1. A tile that completes before any of its rows has been written through or read back is read from its group like any
other, which is two cycles faster than a read-back of every line.

After the first tile of a run from idle, the output pauses once for about 16 cycles, because the second tile's strip 0
must be read from its group (review finding R9). In steady state there is no gap: the reader moves from the last strip
read of one tile to the first of the next in consecutive cycles, and a released group is written in the next cycle.

Mask apply and output
---------------------

The tile's mask bank and last flag travel with it from allocation to its beats. The mask word for beat ``j`` is read in
the cycle the beat leaves the staging, from the selected bank only, and ANDed with the drops in the next cycle. If that
stage stalls, the read repeats with ``ce_in`` high, since the mask bank is not written while in use. The output skid buffer
at the east pins has two entries. Its ready towards the mask stage is a register, and ``out_ready`` only chooses between
prepared next values of the output registers, so no combinational path runs between stream ports.

The kit's SRAM simulation models drive X on a cycle without ``ce_in``, OR each write into the old word, and the 128x64
model is an empty stub. The wrappers therefore stand on our own behavioural models of the macros (review finding R8), and
no unit relies on a macro holding its output.

Register crossing
-----------------

The APB side latches address, write data and direction and raises a request, which it holds until the acknowledge
arrives. The core synchronizes the request in two flip-flops, performs the access and raises the acknowledge with the read
data and the error flag, which it holds until it sees the request low. Both sides sample the other's held data only after
their synchronizer says so, and the data paths are bounded by ``set_max_delay``. Pass-list and mask writes of 32 bits are
read, merged and written back as whole SRAM words, in consecutive cycles of a bank that the datapath does not use.

The core keeps a flag that it has seen the request low since its reset, and acts on a rising request only with that flag
set, so a request raised before a core reset is never carried out afterwards (review finding R5). The core's reset state
is synchronized to ``pclk``. While the APB side sees the core in reset it completes every core-side access with PSLVERR.
``rst_n`` is held low for at least three ``pclk`` periods, so the APB side always sees a core reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - value
   * - ``clk``
     - core clock, root at the northwest corner
     - 1.0 ns in ``func``, 10 ns in ``shift``
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 10 ns in both modes
   * - ``func``
     - functional mode
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - scan shift at 100 MHz
     - ``scan_en`` 1, ``test_mode`` 1

Every flip-flop uses a synchronous reset, because the kit's scan flip-flops have no asynchronous reset. Each reset passes
through a two-stage synchronizer with asynchronous assertion, and then through two ordinary flip-flops before it drives any
synchronous reset, so that both its assertion and its release reach the core on a clock edge and are timed as ordinary
paths (second review, case 2). The core registers therefore enter reset two to three ``clk`` cycles after ``rst_n`` falls
and leave it on the fourth edge after it rises. The asynchronous output of the synchronizer also gates ARVALID, RREADY
and ``out_valid`` directly, so those ports fall as soon as the reset does. The APB side is built the same way on ``pclk``,
with PREADY gated.

Sizes and margins
-----------------

The plan's estimate was about 50,000 cells and 7,000 um2 of standard cells. The first synthesis of the full design (RVT
cells at the slow corner, flip-flops not yet scan) gives 40,450 cells and 5,630 um2 of standard cells, so the planned size
is corrected to about 41,000 cells. The transpose is more than half of it:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - note
   * - ``pge_xpose`` with the staging
     - 22,559
     - 4,096 staging flip-flops, 1,024 nozzle-row gates, the 31-way column select
   * - ``pge_fill``
     - 6,023
     - slot table, R input register and skid buffer, credit loop
   * - ``pge_tile_buffer``
     - 3,765
     - write and read rotation around the eight banks
   * - ``pge_mask``
     - 3,005
     - mask AND and bank select
   * - ``pge_seq``
     - 2,153
     - descriptor registers, row step, gather queue
   * - ``pge_out``
     - 1,391
     - two-entry skid buffer
   * - ``pge_bridge`` and ``pge_apb``
     - 1,518
     - crossing, registers, read-merge-write

Swapping the 8,890 flip-flops for scan flip-flops takes the standard-cell area to 6,189 um2. The SRAMs take 11,597 um2
(eight 16.72 by 42, four 16.72 by 84 and one 16.72 by 21.6) and their pin channels 4,205 um2. At 48% the placeable area
is 12,893 um2, which gives a core of 207.8 by 138.2 um (1.50:1). Two tile-bank rows of 42 um and the staging between them
fill the height, and the west column, the four bank columns, the mask row and the east column fill the width.

The tile-to-output bound has 13 cycles against the 8 that the pipeline takes: the last beat passes the input register, the
skid buffer and the bank write (3 cycles), the reader promotes the staged strip (2 cycles), and the beat passes the
staging select, the mask AND and the output register (3 cycles). The throughput figure has 1% of margin, which the one
start-up pause of 16 cycles takes 0.4% of over a pass of 16 tiles. Every other transition between tiles must be free of
bubbles, so that margin is not spent anywhere else.

Floorplan
---------

Data moves west to east, and the SRAMs sit where the buses need them.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west column
     - AXI pins, R input register and skid buffer, credit loop, write rotation, next to the clock root
   * - tile bank rows
     - group 0 as a row of four banks against the north edge, group 1 against the south edge, the staging array between them
   * - mask channel
     - mask AND and the mask-select mux
   * - mask row
     - four mask banks in a row, centred north to south
   * - east column
     - output skid buffer and the stream pins
   * - southeast
     - pass-list SRAM, sequencer, register crossing and APB logic, by the APB pins

The kit's SRAM pins all lie on one M4 edge, so SRAMs stay in R0 or MY, in back-to-back pairs whose pin edges face a channel
of about 8 um. The channel holds the hold buffers that every SRAM input needs (about 50 ps at every corner). The write bus
and the output bus cross the SRAMs on M5 to M7, with a register stage at the east pins. Signals are routed on M2 to M7,
with M1 used only inside cells, so that a metal-only change never needs an M1 edit. M8 and M9 carry only power.

Starting utilization is the standard-cell area after scan insertion over the placeable area, which is the core less the
SRAM footprints and their pin channels, and it is 48% at the first placement.

Clock tree
----------

The tree starts at ``clk`` at the northwest corner and must reach every register within 350 ps at every corner with no
more than 80 ps of skew. The east edge is farthest, about 200 um of wire from the port, so the budget is set at SS, where
every stage is slowest.

The tree has three parts. A BUFx24 beside the port drives the trunk to a centre buffer, also a BUFx24. The centre buffer
drives the spine, which reaches eight taps. The taps stand at the centres of eight clusters of sinks, found by k-means
over the places of the clock gates and the ungated registers, and the centre buffer stands at the middle of the taps'
bounding box, which keeps its longest branch short. The tree builder works only below the taps, so each of its trees
covers about 60 by 60 um. Trunk and spine run on M6 and M7 at double spacing, as do the roots of the builder's trees.
Global routing keeps every clock net above the leaves on M6 and M7. The kit allows only the widths of its table on these
layers (0.032 um, then 0.16 um), and a rule at 0.16 um stops the global router (GRT-0228), so the trunk keeps the minimum
width and relies on its drivers. The builder's net repair would buffer the trunk at whatever point its estimate shows a
high slew, so those buffers are taken out again and the trunk is kept out of later repair.

A tap whose tree comes out a level shallower than the deepest one gets a buffer ahead of its root, which evens the taps
to within half a buffer delay on placement estimates. On extraction a far tap with such a buffer can come out latest
(run full-05: tap 7, at the end of a 140 um branch of the spine, whose slow input slew makes the buffer ahead cost more
than the estimate), so after the post-route repair a clock balance stage (``flow/eco_clock.tcl``) reads each tap's
earliest and latest sink on the extracted layout at SS, and a tap whose latest sink comes more than 70 ps after the
tree's earliest sink loses its buffers ahead; the spine is routed again and a repair round takes the hold paths that
this shortens. SRAM clock pins are taken off the macro tree and hung on the nearest ungated leaf through a
buffer of their own, since the builder would otherwise clock them well ahead of their flip-flops. Every clock gate is
first split into copies that each drive at most 16 registers within 24 um, and the gates drive their registers without a
buffer. Registers on an ungated leaf get one buffer that stands for the gate.

The budget below is read from the tree stage of run full-04 on placement estimates at SS, with clock wires taken at M6's
resistance and capacitance. It gives 327 ps of insertion and 76 ps of skew, against 350 and 80.

.. list-table::
   :header-rows: 1

   * - segment
     - cells and wire
     - SS delay, ps
   * - port to the port buffer
     - 4 um
     - 12
   * - port buffer and trunk
     - BUFx24, 158 um on M6 and M7
     - 55
   * - centre buffer and spine
     - BUFx24, 267 um to eight taps
     - 67 to 70
   * - tree below a tap
     - root and one or two levels of BUFx12, leaf BUFx8
     - 140 to 145
   * - clock gate or its stand-in buffer, and the last wire
     - ICGx4, or BUFx4 on an ungated leaf
     - 35
   * - insertion, latest sink
     -
     - 327
   * - insertion, earliest register
     -
     - 251

Most of the skew lies inside the taps' trees. The taps' roots see the clock between 123 and 137 ps, but within one tap
the registers spread over 40 to 70 ps, and the registers on ungated leaves, whose stand-in buffer drives up to 20 of them,
come latest (up to 327 ps, against 315 ps for the latest gated register). The margin against 80 ps is therefore small,
and the routed tree is judged on sign-off's parasitics by the project's clock check. The earlier tree, with the builder working from a root buffer at the
core's centre, gave 405.7 ps and 108.8 ps on sign-off's parasitics (run full-03). Of that, 129 ps lay between the port and
the root.

Power
-----

Rails run on M1 and M2, straps on M3 to M7 as the grid needs, and a dense mesh on M8 and M9. SRAMs get M5 straps over their
M4 pins. Static IR drop is held within 2% per rail, with 5 mW for each tile bank, 3 mW for each mask bank and 1 mW for the
pass-list SRAM, and the cells' power from the workload run. The supplies enter from the package bumps above the block,
modelled as feed points on the M9 straps at every bump site on a 40 um pitch for each rail.

Test and spare cells
--------------------

Full scan covers both domains in separate chains, so no lockup latch is needed. The scan ports stand in the RTL, with
``scan_out`` low until insertion. Plain flip-flops are swapped for the kit's scan flip-flops before placement and stitched
by location after it. Clock gates are the kit's ICG with the test enable on ``scan_en``.

Spare clusters (NAND2, NOR2, inverter, AO22, AOI22 and two scan flip-flops, since the kit has no mux cell) are placed on a
grid in every region after global placement, within 2% of the cell area. Spare flip-flops hang on existing ungated leaf
nets, so that a flip-flop used in a later metal change is clocked every cycle, and they are stitched into the chains. The
``pclk`` leaf nets exist only in the APB region, so the ``pclk`` spares sit there.

Metal-only respin A1
--------------------

Revision A1 keeps the placement and every layer up to M1 of A0 and changes only M2 and above. Its two changes were left
out of A0 for the DRAM vendor's refresh qualification and a customer's diagnostics request, and both are built from the
spare clusters placed in A0. A cluster holds a NAND2, a NOR2, an inverter, an AO22, an AOI22 and two SDFH scan flip-flops, which have
only a QN output and no reset. The flip-flops hang on ungated ``clk`` leaf nets and are stitched into the scan chains in
A0, so a flip-flop used in A1 is clocked every cycle and can take neither an enable nor a reset pin. Its reset and hold go
into its D logic. The RTL of A1 is the A0 RTL with ``eco/a1_rtl.patch`` applied, which ``make a1-sources`` does in
``build/a1``. The interface document gives the behaviour of both changes.

Four-credit rule
~~~~~~~~~~~~~~~~

A tile's first gather issues only when at least four credits are free, and every other gather when one is. In
``pge_fill`` the credit term of the issue decision, ``|credit_count``, becomes
``|credit_count & (!queue_head.first | credit_upper)``, where ``credit_upper`` is a new register that loads
``|credit_count_next[5:2]`` in every cycle, reset cycles included. It therefore equals ``|credit_count[5:2]`` from the
first clock edge of reset on, and since it implies a nonzero count the term equals the rule
``first ? |credit_count[5:2] : |credit_count`` in every reachable state. The decision is

``issue = queue_head_valid & credit_available & ar_space & (!first | group_free)``

and two of its terms are read nowhere else in the RTL: ``group_free`` (the allocated group is idle or full) and
``ar_space`` (a register whose own next state reads it through ``issue``). A1's decision is A0's with either term
replaced: ``group_free`` by ``group_free & credit_upper``, since ``(!first | g) & (!first | s)`` is
``!first | (g & s)``, or ``ar_space`` by ``ar_space & (!first | credit_upper)``. Every next-state function of the A0
netlist then becomes its A1 function once every functional load of the replaced term reads the new one, whatever shape
synthesis gave the rest of the decision.

The count test is a register of its own because the decision is the block's critical loop. Built from the count
itself (runs a1-02 to a1-04), two levels of x1 spare gates and about 27 um of wire stood between the count registers
and the decision, and setup missed by 71.3 ps at SS. The count registers' D pins had about 305 ps to spare in full-07,
so the two levels now sit on that side, in front of the spare flip-flop, and the decision reads the flip-flop's QN
through one AO22. The first attempt (run a1-01) instead moved the loads of A0's ``credit_count == 0`` net, which
synthesis shares with the credit count's own update: the count changed too, the workload stalled on the netlist, and
equivalence failed on 31 registers. It also put the first flag, the decision's latest input, in series with the new
gates on spares 10 to 25 um away, for -158.5 ps.

As built, ``flow/scripts/a1_plan.py`` takes the first form. A NOR2, an AOI22 with its inputs paired and a NAND2 form
``|D[5:2]`` from the D pins of the count registers, whose true polarity is the next count, and feed a spare flip-flop on
an ungated ``clk`` leaf, as are the count registers (the planner checks both). The three gates and the flip-flop come
from one spare cluster, the one nearest the count's D drivers, since the next count arrives late (run a1-10: 94.9 ps
to spare at that D at SS). Its QN is ``credit_count[5:2] == 0``. Synthesis folds ``group_free`` into the gates that
read the first flag (an AO211 or OA211 of the flag and the group registers' terms), so an AO22 ORs the QN into each
such group input of the other polarity, or ANDs its inverse into an input of the same polarity. The first flag keeps
its A0 path. The second form, on ``ar_space``, is the fallback, and also the reference of the
planner's check: the whole cone that ``ar_space`` reaches (flip-flop, clock-gate and SRAM inputs and ports, about 500
ends) is evaluated on 4,096 random patterns of its 560 to 630 leaves, before the pins are moved and after, with the
flip-flop's QN taken as ``credit_count[5:2] == 0``, and must equal A0 with ``ar_space`` replaced. A planted fault (one
pin left on its A0 net) fails it. The D logic is checked on its own, on every pattern of the four D pins.

Underrun status
~~~~~~~~~~~~~~~

``INT_STATUS.UNDERRUN`` is set in a cycle with ``out_ready & !out_valid & !drained & !startup_window``, all of them nets
that exist in A0 except the last:

.. list-table::
   :header-rows: 1

   * - net
     - source
     - role
   * - ``out_valid``
     - head register of the output skid buffer (``pge_out``)
     - no beat offered
   * - ``out_ready``
     - port at the east edge
     - sink ready
   * - ``drained``
     - ``pge_datapath``, the AND of the units' idle terms that A0 registers as ``dp_idle``
     - low from a run's first gather until its last beat has left the port
   * - ``startup_window``
     - new flip-flop in ``pge_xpose``
     - high from idle until the second tile's first beat is at the port

The first version of this plan let A0's second-tile flag ``second_due`` excuse the start-up pause, but the flag falls
when the reader takes the second tile, and that happens before the first tile's last beat. In a simulation of the workload run the second tile is
taken 4 cycles before the first tile's beat 255 leaves the port, and the 16 cycles of pause that follow find the flag
low. The window therefore takes a spare flip-flop of its own. It is set while ``dp_idle`` is high and cleared once beat 3
of the second tile's strip 0 has left the staging, which is ``beats_passed[3]`` with ``drain_strip[3]`` low after the
second take (``run_start`` and ``second_due`` both low). Only four registers lie between the staging and the port, so
the second tile's first beat has reached the port by then. The window also spans the first tile's beats, which leave
without a gap once they have begun, since the first tile's strips are read from a full group. It needs no reset, since
the reset sets ``dp_idle``.

``out_ready`` arrives 450 ps into the cycle at the east pins, so the set term is registered on a spare flip-flop beside
the output register (``underrun`` in ``pge_datapath``, without reset: in reset the datapath is idle and the window
open, so it holds 0 from the third reset cycle on). The sticky bit is a third spare flip-flop, ``underrun_flag`` in
``u_bridge``, with ``next = !rst & (underrun | (underrun_flag & !(status_clear & data[2])))``, so the bit reads set from
the second cycle after the gap. It is read through the existing status path: in the decode state ``register_value[2]``
goes to ``acknowledge_data[2]``, whose A0 D logic gives 0 in that state, so one AO22 adds the bit. ``INT_ENABLE`` and the
interrupt logic do not change. The flag, its clear and its read sit at the bridge, so only the registered term crosses
the block. Where no pin of a net that a change reads or makes lies within 40 um of the gate that reads it, two or four
spare inverters share the way (a1-01 drew the clear, the written data bit and the flag across the block on x1 spares,
and missed the slew limit by up to 182 ps on 15 pins). Of the chains whose every hop is at most 55 um (beside the SRAM
banks the clusters stand up to 51 um apart), the one with the shortest total wire is taken, so that the flag's chain
runs down the east side, clear of the staging, whose row-gate enables run close to the slew limit. The window reads
``dp_idle`` from the copy that A0 already carries from the sequencer to ``run_start``'s D logic, behind an inverter and
a buffer, through one spare inverter. ``beats_passed[3]`` has an x1 driver and feeds the staging's row-gate enables with
65 ps to spare (full-10), so the gate that reads it is the free spare nearest that register (a1-10: 35 ps left on those
enables).

An earlier definition (the next tile not yet complete) set the bit on every start and missed gaps of up to 16 cycles,
because a tile can be complete while its first strip is still being read (second review, case 3).

Routing the changes
~~~~~~~~~~~~~~~~~~~

``flow/a1_eco.tcl`` reads A0's routed database, connects the spare pins as the plan says, removes the wires of every
touched net (a net that gained a pin, lost one, or is new) and routes them again on M2 to M7 with every other net free
to the router. No cell is added, moved or resized, and no M1 wire is drawn, but each landing of a route on a pin is a
VIA12 whose M1 enclosure (18 by 22 nm) becomes part of the M1 mask. About a third of A0's landings reach past the pin
that they land on, since the router accepts any access point whose via is legal, and such an enclosure adds a small
sliver of M1 beyond the pin. A rerouted net that lands elsewhere therefore removes A0's sliver, or adds one of its own,
and either changes M1 (73 slivers in run a1-04).

To keep M1 as it is, the cells on touched nets are routed on copies of their masters (``flow/scripts/a1_landing.py``).
In a cell's copy, a pin on a touched net that A0 lands on past its end keeps only a piece of 42 nm around A0's via, on
that via's M2 track, so that the new route lands exactly where A0 did. Every other pin on a touched net is cut back at
both ends by the enclosure, so that any via on it stays inside the real pin. A0's landings that lie inside their pins
may move, since that leaves the M1 mask unchanged. Pins on other nets keep their shape, because their A0 wires stay
and a shortened pin under an existing via looks like a spacing error to the router. The copies carry a pins-only
Liberty view, so that the timing graph can follow the master swap. When the route is done the cells return to the
kit's masters, and pin access is found again on them, since their pins still point at the copies' access points and a
later router session could not read the database (run a1-05).

The router's pin-access search finds no access point on a piece of pin below M1's minimum area (0.000666 um2), and it
rejects a cell whose pins A0 had landed side by side on one M2 track of the same net (a spare's tied inputs), because
it gives every pin its own via as if the pins were on different nets. That is why only landings past a pin are held, and
why the pieces are 42 nm long. On an upright pin the via's M2 track fixes its place, and the piece's ends stay clear of
the tracks on either side. Along a level piece the via can take any place, so there the piece is centred on A0's via.

The router also moves a few nets beside the touched ones on its own (11 in run a1-06), and each of them takes new
access points. In a1-06 three such nets left the only 6 M1 shapes that differ from A0 (0.001 um2). The route is
therefore done in passes. After each pass ``flow/scripts/a1_compare.py`` lists the nets whose landings past a pin
differ from A0's, counting a landing that is gone against the net that now reaches its pin. The next pass removes
those nets' wires and routes them again on landing copies as above. In the same pass, every pin on a net that an
earlier pass changed keeps only a piece at its present via, so that a net moved once cannot wander again. Two pins of
one cell on one net are left whole, for the reason given above. The passes stop when no landing differs, after four
at most. In run a1-10 the first pass left none, and A1's M1 equals A0's shape for shape.
The comparison also sorts the new landings by the pin under them: in a1-10, 25 of the 111 are on the outputs of the
used spare gates, which no A0 wire reaches, and 86 lie inside pins that A0 reached elsewhere.

Gate estimate
~~~~~~~~~~~~~

Both changes were mapped by hand onto the spare cell types. A net that the A0 netlist carries only in the other polarity
(a flip-flop has only QN) costs an inverter more, at most two or three per change. The count that the ECO flow measures
on the routed database replaces these figures.

.. list-table::
   :header-rows: 1

   * - change
     - part
     - cells (estimate)
   * - 1
     - ``|credit_count_next[5:2]`` into ``credit_upper``, and its OR into the decision's group input
     - 2 NOR2, 1 NAND2, 1 AO22: 4 gates and 1 flip-flop
   * - 2
     - start-up window: close term and D logic
     - 2 NOR2, 1 NAND2, 1 AOI22: 4 gates and 1 flip-flop
   * - 2
     - set term, registered beside the output register
     - 1 flip-flop
   * - 2
     - set term, hold and reset of the sticky bit
     - 1 inverter, 2 NOR2, 2 NAND2, 1 AO22: 6 gates and 1 flip-flop
   * - 2
     - read through ``acknowledge_data[2]``
     - 1 NAND2, 1 NOR2, 1 AO22: 3 gates

Change 1 therefore takes about 4 gates and one flip-flop and change 2 about 13 gates and three flip-flops, both well
under the limit of 30.
