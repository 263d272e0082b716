a1-01: the metal-only respin on the full-04 database
====================================================

``make a1 THREADS=8`` and then ``make a1-signoff`` at commit 63d91ef, on the routed A0 database of full-04
(``build/pge/6_final.odb``). The A1 RTL is the A0 RTL with ``eco/a1_rtl.patch`` applied (``make a1-sources``).

The first attempt stopped in the planner with ``a1_plan: no net computes |credit_count``. The planner had been written
on the A0 database of full-03, where the issue decision reads ``|credit_count`` from a NAND2 of two zero tests. In
full-04 synthesis keeps only ``credit_count == 0``, as an AND2 of two three-bit zero tests, and the same pair is also
rebuilt inside an AOI211 of the issue decision. The planner now handles both forms.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - spare cells
     - existing pins moved
   * - 1, four credits for a tile's first gather
     - 5: 2 NAND2, 1 NOR2, 1 INV, 1 AO22
     - the two loads of ``credit_count == 0`` and the AND pair of one AOI211 take the new zero test
   * - 2, sticky ``INT_STATUS.UNDERRUN``
     - 16: 3 NAND2, 3 NOR2, 2 INV, 4 AO22, 2 AOI22, 2 SDFH
     - the D pins of the two spare flip-flops and ``u_bridge.acknowledge_data[2]``

Each new cone was checked by the planner against its function on every combination of its inputs (128, 64, 256 and 32
patterns) before routing. The two spare flip-flops hold ``startup_window`` and ``underrun_flag``, on ungated ``clk``
leaves, and stay on their scan chains.

Routing and base layers
-----------------------

51 nets were routed again on M2 to M7, and the router moved one more (``_13856_``); it ended with no marker. The
comparison with A0 (``flow/scripts/a1_compare.py``) reads no cell added, removed, moved or resized, no M1 signal wire in
either revision, and the same 3,750 M1 supply shapes. Of the 144,498 V1 landings of A0, 100 are gone and 119 are new,
and 17 of the gone ones and some of the new ones reach past their pin's own M1.

Timing
------

The flow's extraction of A1 reads setup -158.5 ps at SS (TNS -33,016 ps) against +11.4 ps for A0, and hold +5.6 ps.
The worst path runs from ``queue_head[3]`` (a gather's first flag) through its existing buffers, 143 ps of wire to the
new INV, the new AO22 and the issue decision's OR4, and on to the slot table::

    u_datapath.u_fill.queue_head[3]_reg/QN   375.8
    place11757/Y (BUFx2)                     585.8
    spare_14_inv/Y (INVx1)                   633.0
    spare_15_ao22/Y (AO22x1)                 715.4
    _33568_/Y (OR4x2)                        853.9
    u_datapath.u_fill.slot_row[26][3]_reg/D 1358.7   slack -158.5

In A0 the gather's first flag reached the issue decision only through the group allocation term. A1 puts it in series
with the credit test, on spare cells that stand 10 to 25 um from the issue logic, and a metal-only change cannot resize
the drivers on the way.

Sign-off
--------

``make a1-signoff THREADS=10`` had not ended when this record was written (38 minutes in). The sign-off command's
lines so far::

    PASS  size, placement, structure, parasitics, bench, grid, corners, crossings, design, coverage,
          lvs, constrained, clocks, exceptions, sdc, routing, macros, drc
    FAIL  slack       setup/func/SS: -0.15854 ns, u_datapath.u_fill.queue_head[3]_reg/QN to
                      u_datapath.u_fill.slot_row[26][3]_reg/D; 330 of 21784 endpoints miss
    FAIL  electrical  slew/func/SS: 15 pins over; worst spare_16_aoi22/B1 0.5022 ns (at most 0.32)
    FAIL  frozen      layer/M1: 50 changes: _00002_ (VIA12 new at 145.557 12.807), ...
          error run: the workload test=workload,seed=2 fails on the final netlist: BENCH FAIL at cycle 551319:
                     walk stalled: 5888 beats due, 0 bursts outstanding, 1472 AR expected

The last line is the serious one. The power run simulates the workload on the A1 netlist, and no burst issues at all,
so change 1 as mapped on the full-04 netlist is wrong. The planner checked the new zero test against its function on
all 128 input patterns, but not the gates that it then fed: one of the loads it moved (the two loads of
``credit_count == 0`` and the AND pair of an AOI211) must serve something other than the issue decision, or take the
test in the other polarity. The bench itself passes, since it runs on the patched RTL. Equivalence with the synthesized
A1 RTL then failed as well, which confirms it::

    FAIL  equiv  fail registers: 31 of 8984 registers' next states differ from the synthesised netlist:
                 u_datapath.u_fill.credit_count[1]_reg, u_datapath.u_fill.credit_count[2]_reg,
                 u_datapath.u_fill.skid_beat[0][0]_reg, ...

The credit count's own update reads the same zero test, so the test may only be changed where it feeds the issue
decision. Gate-level simulation, the RTL check, mutants, power and IR drop had not reported. The spares record and the
own checks on A1 run after the command in the same target and had not run either.
