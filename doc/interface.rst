Sanicle-PGE interface
=====================

Sanicle-PGE (top module ``pge``) gathers the rows that 64 nozzles cover in a print pass from a row-major band in DRAM,
transposes them into columns, applies the pass mask and streams the columns to the head data formatter. This document
gives what is seen at the ports and registers, fully enough to verify the block from it. Sizes and the reasons behind them
are in the plan. It covers revision A0 and the metal-only revision A1, which differs only where the text says "in
revision A1".

Ports
-----

All ports are synchronous to the clock named in the table. Bit 0 is the least significant bit of every bus.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, asserted low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, asserted low
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk``
     - read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk``
     - read address ready
   * - ``m_axi_arid``
     - out
     - 5
     - ``clk``
     - read ID, which is the credit number (0 to 31)
   * - ``m_axi_araddr``
     - out
     - 40
     - ``clk``
     - byte address of the burst, always 128-byte aligned
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk``
     - read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk``
     - read data ready
   * - ``m_axi_rid``
     - in
     - 5
     - ``clk``
     - read data ID
   * - ``m_axi_rdata``
     - in
     - 256
     - ``clk``
     - read data
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk``
     - read response, OKAY (0) or an error
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk``
     - last beat of a burst
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - output beat accepted by the formatter
   * - ``out_data``
     - out
     - 256
     - ``clk``
     - two columns of 64 nozzles
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - last beat of a pass
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB enable
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB write
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - APB byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - APB write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - APB write strobes
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - APB read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - APB ready
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - APB error response
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, level, asserted high
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``pclk``
     - scan chain inputs (chains 0 to 6 on ``clk``, chain 7 on ``pclk``)
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``pclk``
     - scan chain outputs, low in the RTL until scan insertion

The burst shape is fixed, so ARLEN, ARSIZE and ARBURST are not ports. The interconnect port ties them to 3 (four beats),
5 (32 bytes) and INCR. ARCACHE, ARPROT, ARLOCK and ARQOS are tied there as the SoC requires.

Data formats
------------

A pixel is a 2-bit drop code. Within a band row, pixel ``c`` (column ``c``) lies at byte ``c / 4``, bits ``2 * (c % 4)`` and
up. An input beat therefore carries 128 consecutive columns of one row, column ``128 * b + p`` of a burst at
``m_axi_rdata[2p+1:2p]`` of beat ``b``.

A tile is 64 nozzles by 512 columns. Output beat ``j`` (0 to 255) of a tile carries tile columns ``2j`` and ``2j + 1`` of all
64 nozzles, with the mask applied:

.. list-table::
   :header-rows: 1

   * - bits of ``out_data``
     - content
   * - ``[2n+1:2n]``
     - nozzle ``n``, column ``2j``
   * - ``[128+2n+1:128+2n]``
     - nozzle ``n``, column ``2j + 1``

A mask word is 128 bits. Bit ``n`` masks nozzle ``n`` in column ``2j`` and bit ``64 + n`` masks it in column ``2j + 1``,
where ``j`` is the word's address. A clear bit forces both bits of that drop to 0. Tiles start on the 512-column mask
period, so beat ``j`` of every tile uses word ``j`` of the pass's mask bank.

Passes and descriptors
----------------------

The pass list holds 64 descriptors. Descriptor ``e`` occupies 64-bit words ``2e`` (word 0) and ``2e + 1`` (word 1) of the
pass-list memory.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``BASE``
     - word 0 [39:0]
     - band base byte address; bits 6:0 are ignored and taken as 0
   * - ``STRIDE``
     - word 0 [63:40]
     - row stride in units of 128 bytes
   * - ``INTERLEAVE``
     - word 1 [7:0]
     - nozzle interleave: nozzle ``n`` reads band row ``n * INTERLEAVE``
   * - ``START``
     - word 1 [23:8]
     - start column in units of 512 columns (tiles)
   * - ``TILES``
     - word 1 [35:24]
     - width of the pass in tiles, minus one
   * - ``MASK``
     - word 1 [37:36]
     - mask bank of the pass
   * - ``LAST``
     - word 1 [38]
     - last descriptor of the list
   * - reserved
     - word 1 [63:39]
     - ignored

A pass has ``TILES + 1`` tiles. For tile ``t`` (0 to ``TILES``) and nozzle ``n`` (0 to 63) the engine issues one burst of
four beats at

``ARADDR = (BASE[39:7] * 128 + 128 * (n * INTERLEAVE * STRIDE + START + t)) mod 2^40``

Bursts are issued tile by tile and, within a tile, in nozzle order. The burst never crosses a 4 KB boundary.

A start walks the list from entry ``CTRL.FIRST`` upwards and ends after the first entry with ``LAST`` set, or after entry 63.
The tiles of all passes leave in the order of issue, each as 256 beats (``j`` = 0 to 255). ``out_last`` is high on beat
255 of the last tile of each pass. Gathers of the next pass may be issued while the previous pass drains, so consecutive
passes follow one another without a gap at the output.

AXI read master
---------------

Each burst takes a free ID (0 to 31) as its credit, so at most 32 bursts are outstanding. ARVALID stays high until
ARREADY, and ARADDR and ARID hold meanwhile. The memory may return bursts of different IDs in any order and may interleave
their beats. A burst must return exactly four beats with RLAST on the fourth. The ID of a burst is issued again only after
its RLAST beat has been accepted.

In revision A1, the first burst of each tile (nozzle 0) is issued only when at least four IDs are free, and every other
burst when one is, as in A0. An ID counts as free from the second cycle after its RLAST beat is accepted, so when a tile's
first burst is presented on AR at most 28 other bursts are outstanding. The order of the bursts does not change, but the
rule shortens the read latency that the engine covers at full rate (see below).

An error response (RRESP not OKAY) on any beat sets ``INT_STATUS.RD_ERR``. The beat is placed as if it were good, so the
pass completes with whatever data was returned.

RREADY falls when the beat at the head of the engine's input buffer belongs to a tile whose group is still being read out.
Data is never lost or written over, but such a beat stalls every beat behind it. The full rate therefore needs the memory to
return bursts roughly in issue order. Out of order return is always correct and only slower. RREADY can also fall while
the tile next due for output reads back from its group the first-strip rows that landed before its write-through began,
because each such read holds a head beat of that group for a cycle.

Output stream
-------------

``out_valid``, ``out_data`` and ``out_last`` hold until ``out_ready``. All three come straight from registers, and
``out_ready`` only chooses between the two prepared next values of those registers, so no combinational path runs between
stream ports and ``out_valid`` never depends on ``out_ready`` in the same cycle. The sink may hold ``out_ready`` low for any
number of cycles.

Throughput and latency
----------------------

With bursts returned in issue order, the sink always ready and a read latency up to about 120 cycles, the engine takes
one input beat and gives one output beat every cycle. Read latency is counted in ``clk`` cycles from the AR handshake to
the earliest handshake of the burst's first R beat. Two figures are defined for the workload run of the testbench:

``out_beats_per_kcycle``
  Output beats per 1000 ``clk`` cycles, counted from the first to the last output beat of the pass. At least 990 for a pass
  of 16 tiles or more at a read latency of 100 cycles.

``tile_to_out_cycles``
  Over the tiles that complete without contention, the largest number of cycles from the handshake of a tile's last R beat
  to the handshake of the tile's first output beat. At most 13. A tile completes without contention when the staging
  array is empty at its last R beat, which holds from the cycle in which the previous tile's last beat is offered at the
  output, and the sink is ready through the 16 cycles before that beat. The sink must also stay ready from the last R
  beat to the tile's first output beat, since a sink that holds ``out_ready`` low delays that handshake by as long as it
  likes.

In revision A1 a tile's first burst waits for four free IDs, so the full rate holds up to a read latency of about 110
cycles. The A1 testbench's ``workload`` run repeats its pass of 23 tiles at 108 and at 120 cycles and gives 997 and 960
output beats per 1000 cycles. Above that range the output waits for each tile in turn, which sets ``UNDERRUN``.

After the first tile of a run from idle the output pauses once, for about 16 cycles, because the second tile's first strip
must be read from the tile buffer. A run is the time from a start to the moment the engine is idle again.

Registers
---------

The APB port is an APB4 completer with 16-bit byte addresses. ID answers on the ``pclk`` side. Every other address is served
by the core through a request and acknowledge crossing, so such an access takes several ``pclk`` cycles with PREADY low.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 0x5047_4501
   * - 0x0010
     - ``CTRL``
     - RW
     - bit 0 ``START`` (write 1 to start, reads 0), bits 13:8 ``FIRST`` (first entry of the walk); a write with
       ``START`` set starts the walk at the ``FIRST`` of that write
   * - 0x0014
     - ``STATUS``
     - RO
     - bit 0 ``BUSY``: a walk is in progress or a beat of it has not left yet. It falls within four ``clk`` cycles after
       the handshake of the walk's last beat.
   * - 0x0018
     - ``INT_STATUS``
     - RW1C
     - bit 0 ``DONE`` (set within four ``clk`` cycles after the handshake of a walk's last beat), bit 1 ``RD_ERR`` (an R
       beat had an error response);
       in revision A1 also bit 2 ``UNDERRUN`` (see below)
   * - 0x001C
     - ``INT_ENABLE``
     - RW
     - bits 1:0, enables for ``DONE`` and ``RD_ERR``; bit 2 is reserved in both revisions
   * - 0x1000 to 0x13FC
     - pass list
     - RW
     - 64-bit word ``a`` at 0x1000 + 8a (bits 31:0) and 0x1004 + 8a (bits 63:32); every bit is stored and read back,
       and ignored and reserved fields have no effect on the walk
   * - 0x4000 to 0x7FFC
     - masks
     - RW
     - bank ``k``, word ``w``, bits ``32q + 31`` to ``32q`` at 0x4000 + 0x1000k + 16w + 4q

Reserved register bits read 0 and ignore writes. ``irq`` is high while any bit of ``INT_STATUS & INT_ENABLE`` is set, within
four ``pclk`` cycles after the bit changes.

In revision A1, ``INT_STATUS`` bit 2 ``UNDERRUN`` records a gap in the output stream. It is set in a ``clk`` cycle in which
all of the following hold:

* a run is in progress, it has given its first output beat, and its last output beat (the run's final ``out_last`` beat)
  has not been given yet,
* ``out_ready`` is high and ``out_valid`` is low,
* the cycle is not in the start-up pause after the run's first tile, which lasts from the handshake of the first tile's
  beat 255 until the second tile's first beat is offered.

So the bit stays clear after a start from idle with the sink always ready, while ``out_ready`` is low, after a run's last
beat and while the engine is idle. It is set by a gap of a single cycle in the middle of a run with the sink ready, and
when tile ``k + 1`` (``k`` at least 1) completes 10 cycles late, so that the output waits for it. The bit reads set from
the second ``clk`` cycle after such a cycle: the condition is registered beside the output register, since ``out_ready``
arrives late in the cycle, and the sticky bit takes the registered term. Like the other bits it resets to 0 with the core
reset and is cleared by writing 1 to it, and a set wins over a clear: a gap in the cycle of the clearing write, or in the
cycle before it, leaves the bit set.
``INT_ENABLE`` bit 2 stays reserved, so ``UNDERRUN`` never raises ``irq``.

A write must have all four strobes set. A write with any strobe clear, an access to an address not in the table, and a write
to ``ID`` or ``STATUS`` complete with PSLVERR and no effect; a read of an unmapped address also returns 0. A partial write of
a pass-list or mask word changes only the addressed 32 bits.

Access conflicts
----------------

Requests meet on a shared resource in the cases below. Each case has a defined outcome.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to ``CTRL`` while ``STATUS.BUSY`` is set
     - PSLVERR, no effect; the walk in progress goes on
   * - APB access to the pass list while ``STATUS.BUSY`` is set
     - PSLVERR, no effect (reads return 0)
   * - APB access to a mask bank in use
     - PSLVERR, no effect (reads return 0)
   * - APB access to a mask bank not in use, while the engine runs
     - completes normally; the datapath never uses such a bank
   * - a descriptor that selects a bank loaded in the same cycle as an APB access to that bank is accepted by the core
     - the order is free: the access completes normally, and every beat of the pass uses the word as it stands after the access
   * - ``INT_STATUS`` write of 1 in the cycle its bit sets
     - the bit stays set
   * - ``START`` written in the cycle that ``BUSY`` falls
     - the core samples ``BUSY`` in the cycle it takes the write: set gives PSLVERR, clear starts a new walk
   * - two R beats for one group, one in the input buffer and one returning
     - placed in arrival order; each beat has its own place, so the order is free

A mask bank is in use from the cycle in which the sequencer loads a descriptor that selects it until at most four ``clk``
cycles after the handshake of that pass's last beat. The first descriptor of a walk is loaded before the ``START`` write
completes. A later one is loaded after the burst of nozzle 56 of the previous pass's last tile is presented on AR and
before the pass's own first burst is presented, and the cycle within that window is free. Tiles of the same pass never
see two versions of a mask word.

Resets
------

Each reset may be asserted alone, at any time, including mid-traffic. Both are asynchronous at the pins and are
synchronized inside, for assertion and release alike.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 30 ns (three ``pclk`` periods)
     - every core register is cleared; ARVALID, RREADY and ``out_valid`` fall at once and stay low; the walk, the bursts in
       flight and the beats in the block are dropped; the pass list and mask memories keep their contents; ``INT_STATUS``,
       ``INT_ENABLE`` and ``CTRL`` clear
   * - ``presetn``
     - 30 ns (three ``pclk`` periods)
     - the APB side clears, PREADY and ``irq`` fall at once and stay low; the core goes on with its walk and keeps its
       registers and its ``INT_STATUS``, which shows on ``irq`` again after the release

The core registers see ``rst_n`` fall within three ``clk`` cycles and leave reset on the fourth ``clk`` edge after
``rst_n`` rises. The memory interconnect must be reset with ``rst_n``, since any burst in flight is abandoned.

The APB side treats the core as in reset from within three ``pclk`` cycles after ``rst_n`` falls until within three
``pclk`` cycles after the core leaves reset. Core-side accesses behave as follows around a core reset:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - access that starts while the APB side sees the core in reset
     - PSLVERR, no effect
   * - access pending when the APB side sees the core reset, whose write the core had not started
     - PSLVERR, no effect
   * - access pending when the APB side sees the core reset, whose SRAM write the core had already made
     - PSLVERR; the word may or may not hold the new value, and software must write it again
   * - register write pending when the core reset arrives
     - PSLVERR, or OKAY if the core carried the write out before its reset and the APB side saw the acknowledge before
       it saw the reset; the register is cleared by the reset either way
   * - access in the first ``pclk`` cycle after the APB side sees the core out of reset
     - completes normally
   * - request raised before a core reset and still high after it
     - never carried out after the reset; the core acts only on a request that it has seen low since its reset

Around an APB reset alone, an access cut off by ``presetn`` may or may not take effect in the core, and its response is
lost with the APB master's own reset. The first access after ``presetn`` rises waits until the core has finished any access
of the previous handshake, then completes normally.
