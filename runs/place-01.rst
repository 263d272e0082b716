place-01: full design placed on the designed floorplan
======================================================

CI rehearsal of commit 9d2b31b on a clean clone (``make ci``), eight threads. Synthesis at SS with RVT cells and inferred
clock gates, scan flip-flops swapped in, floorplan at 48%, power grid, global placement, spare clusters, scan chains
stitched by location, then timing repair and legalization with the slow and fast corners loaded.

::

    standard cells                     41282
    standard-cell area um2            6758.7
    setup WNS ps, slow                   1.0
    setup TNS ps, slow                   0.0
    hold WNS ps, fast                   -3.6
    floorplan check passed
    PASS  sdc          21 of 21 items passed, 42 s        (signoff --early, after the scan-port entry of f1505b3)

.. list-table::
   :header-rows: 1

   * - figure
     - first placement (06:35, before timing repair)
     - place-01
   * - standard cells
     - 40,587
     - 41,282
   * - standard-cell area
     - 6,668 um2
     - 6,759 um2
   * - utilization over the placeable area
     - 47.9% at floorplan
     - 47.9% at floorplan
   * - setup WNS / TNS at SS, ideal clock
     - -35.7 ps / -907 ps
     - +1.0 ps / 0
   * - hold WNS at FF, ideal clock
     - -4.3 ps
     - -3.6 ps
   * - SLVT cells
     - 0%
     - 0%

The first placement missed by 36 ps on a path from one bit of the beat's mask select, which fanned out to all 256 data
bits of the mask stage through a chain of placement buffers. That path was gone from the worst twenty after the
datapath's last changes before its first commit, and the timing repair now run after global placement took the rest. Before that, a trial of the flow with ``scan_en`` free and
unbounded read -111 ps and -344 ns of TNS, all of it on ``scan_en``'s fan-out at the 1 ns period. The flow's own view of
the functional SDC now gives ``scan_en`` ten core cycles, since it changes only between 10 ns shift cycles; sign-off holds
it at 0 in ``func``.

The worst path now runs from the read-back coverage mask (``covered``) through an OR tree and the bank address select to
``addr_in`` of a tile bank, 16 levels and 50 ps of SRAM setup. It meets with 1 ps and is the first candidate for an RTL
change if clock skew to the banks costs slack after the tree.

The early sign-off run on this database failed ``sdc`` once: the stitched scan ports had no budget entry in ``func``.
The entry was added, and the same run then passed ``lock``, ``placement``, ``constrained``, ``exceptions`` and ``sdc``.
Routing, extraction and the full sign-off were not run on this database.
