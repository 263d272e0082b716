Sanicle-PGE integration notes
=============================

Sanicle-PGE is delivered as one hard block, ``pge``, for each of the controller's four printheads. This note gives what
the chip team needs to place it, feed it and close timing around it.

Placement and pins
------------------

The outline is a rectangle about 3:2, long east to west. Signals use M2 to M7 and the block's supplies reach up to M9, so
the chip's own routing may cross the block only on M8 and M9 between the block's straps.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - faces
   * - west
     - ``m_axi_*``
     - the memory controller's port for this engine
   * - east
     - ``out_*``
     - the head data formatter
   * - south
     - ``apb_*``, ``irq``, ``pclk``, ``presetn``, ``rst_n``, ``scan_*``, ``test_mode``
     - the configuration bus and the test controller
   * - northwest corner
     - ``clk``
     - the memory controller's clock divider

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz from the memory controller's divider and enters at the northwest corner. The block's own tree
reaches every register within 350 ps of the pin, with at most 80 ps of skew, so the chip-level tree should balance the
block as one sink at its ``clk`` pin. The latencies to use at the top are those of the routed block (run full-10: the
own clock check on the sign-off command's parasitics, and the command's mean arrival at the port registers):

.. list-table::
   :header-rows: 1

   * - corner
     - registers and SRAMs, earliest to latest
     - mean at the port registers
   * - SS
     - 264 to 334 ps
     - 273 ps
   * - TT
     - 213 to 262 ps
     - 217 ps
   * - FF
     - 184 to 226 ps
     - 188 ps

``pclk`` runs at 100 MHz and is asynchronous to ``clk``; its registers see it 93 to 126 ps after the pin at SS.

Both resets are asserted low and may be asynchronous at the pins. Each is synchronized inside the block. ``rst_n`` must stay
low for at least 30 ns and ``presetn`` for at least 30 ns. The AXI interconnect port of the engine must be reset together
with ``rst_n``, because the block abandons every burst in flight when its core resets.

The port budgets are counted from the mean clock arrival at the block's registers:

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - output delay
   * - ``m_axi_*``
     - 400 ps
     - 400 ps
   * - ``out_*``
     - 450 ps
     - 450 ps
   * - ``apb_*``, ``irq``
     - 5 ns
     - 5 ns

The fixed AXI fields that are not ports (ARLEN 3, ARSIZE 5, ARBURST INCR) are tied at the interconnect port.

Power
-----

The block has one supply pair, VDD and VSS. Its grid ends in a mesh on M8 and M9. The package bumps above the block are
expected on a 40 um pitch for each rail. The block's IR-drop analysis feeds each rail at every bump site of that pitch, on
the M9 straps under the bump, so a chip that places the bumps further apart must repeat the analysis. The block's static
drop is held to 2% of the supply at its own feed points, and it is 1.11% on VDD and 1.21% on VSS in run full-10, with
the SRAMs taken at the plan's fixed power (5, 3 and 1 mW). The chip's own drop from bump to pad comes on top, so the chip
budget must leave room for it.

Test
----

Full scan covers both clock domains in separate chains: seven chains on ``clk`` and one on ``pclk``, each with its own
``scan_in`` and ``scan_out`` bit. Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high. In ``test_mode`` both reset
synchronizers are bypassed, so the reset pins act on the registers directly during capture. A scan load leaves the
registers in any state, so both resets must be applied after scan test and before functional use. Spare cells sit on a
grid in every region for metal-only changes.

Hand-off views
--------------

``make views`` builds the views from the routed database:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/views/pge.gds``
   * - abstract
     - ``build/views/pge.lef``
   * - timing, one file per corner
     - ``build/views/pge_<corner>.lib``
   * - netlist
     - ``build/views/pge.v``
   * - parasitics
     - ``build/views/pge_<corner>.spef``
   * - constraints
     - ``constraints/pge_func.sdc``, ``constraints/pge_shift.sdc``

Each timing view is written in an OpenROAD session with only its own corner loaded, so the fast view never carries the
slow corner's clock-to-output delays.

Figures that rest on the SRAMs' typical-only timing views (every path into or out of an SRAM, at every corner) and the
block's power, whose SRAM share comes from the plan's fixed figures, are estimates.

Revision A1
-----------

A1 is a metal-only respin with the same outline, pins and placement. Software sees two differences: ``INT_STATUS`` bit 2
``UNDERRUN`` (write 1 to clear; it raises no interrupt, and ``INT_ENABLE`` bit 2 stays reserved), and a tile's first burst
waits for four free read IDs, which the memory system does not see except as a later ARVALID. Because of that rule A1
keeps the full rate only up to a read latency of about 110 cycles, against about 120 for A0. The interface document
gives both rules. A1's views (``build/pge-a1/views``, built by ``make a1``) replace A0's at the top. Its mean clock
arrival at the registers is 272.6 ps at SS, as A0's, and it meets setup (+9.2 ps at SS) and hold (+0.7 ps at FF)
inside the block (run a1-10). Its M1 and every layer below it equal A0's shape for shape, so A1 can be made on
A0's masks up to M1, with new ones from V1 up. A1 is not signed off: the sign-off command's frozen check
counts each new VIA12 as a change of M1, and that item stays open.
