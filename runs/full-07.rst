full-07: release 1.0, A0 from an empty build folder
===================================================

``make signoff RECORD=--record THREADS=8`` at eabc9e4, in a fresh clone whose build folder was empty. The one command
ran every stage from synthesis to GDS, the A0 sign-off, the own checks and the views, and beside them A1 (record a1-04).
Afterwards ``signoff run signoff/pge.toml --release`` ran in the same clone on the same database.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - ended (h:mm after the start)
   * - synthesis to power grid and bump sites
     - 0:02
   * - global placement, spares, scan stitching, placement repair
     - 0:20
   * - gates, ``scan_en`` tree, clock tree
     - 0:32
   * - global route
     - 0:48
   * - detailed route
     - 1:41
   * - two repair rounds and the slew round, each on a new extraction
     - 2:33
   * - clock balance stage and its repair round
     - 3:20
   * - final database and GDS
     - 3:21

The flow repeated the earlier runs exactly at 8 threads: ``4_place.odb`` and ``6_2_droute.odb`` have the same MD5 sums
as full-05's, and ``6_final.odb`` the same as full-06's (``afc29bb1...``); the other databases were not compared. The GDS differs only in
its header dates. So full-06's figures and its clock balance table hold for this run, and the sign-off below repeats
them.

Sign-off
--------

The command, beside A1's build and sign-off::

    SIGNOFF PASS pge: 29 passed; not applicable: frozen, antenna, levels, faults, record

    PASS  slack       setup/func/SS: 0.013384 ns, u_datapath.u_xpose.u_staging.transposed_select[0]_reg/QN to
                      u_datapath.u_xpose.beat_data[28]_reg/D
                      hold/func/FF: 0.005143 ns, u_datapath.u_fill.gather_ready_reg/QN to
                      u_datapath.u_xpose.hold_data[2][57]_reg/SI
    PASS  electrical  slew/func/SS: 0 pins over; worst u_datapath.u_mask.masked_data[246]_reg/SI 0.3136 ns (at most 0.32)
    PASS  clocks      port_skew/func/SS/clk: 0.019303 ns (at most 0.05); slew/func/TT: 59.768 ps (at most 60)
    PASS  ir          drop/VDD 1.0999 %, drop/VSS 1.1907 % (at most 2)
    PASS  power       124.6 mW on the workload run, mode func, corner TT
    PASS  lock, rtl, equiv, gatesim (24 of 24), mutants, coverage, bench, lvs, drc, routing, goals

The lock check passed here (it was not applicable in full-06, whose clone did not see the locked files). ``record`` is not
applicable because the run wrote ``runs/signoff.csv``; its figures equal full-06's.

``signoff run signoff/pge.toml --release``, in the same clone after the ``make signoff`` above, on the same database::

    SIGNOFF PASS pge: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``record`` check holds every main figure within 2% of ``runs/signoff.csv``.

Own checks
----------

On the same database and the command's parasitics, in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock, ``func`` and ``shift`` (identical)
     - SS 335.5 / 260.0 / 75.5 ps (latest, earliest, skew), TT 267.7 / 212.8 / 54.9, FF 234.0 / 185.2 / 48.8; ``pclk``
       117.1 to 152.9 ps at SS: pass
   * - floorplan
     - utilization 47.7% at floorplan, 53.8% after placement, frozen core and die; both planted cases caught
   * - scan flush
     - 64 bits through each of the 8 chains (99 to 1,274 flip-flops): pass
   * - SLVT
     - 4,330 of 49,092 cells, 8.82%: pass
   * - spares
     - every region 0.47 to 1.11% of its cell area, 84 spare flip-flops on chains: pass
   * - four-state reset
     - 555 ``clk`` cycles from reset release without an unknown output: pass
   * - planted faults
     - skew limit, clock-path slew, SLVT limit, removed spares, gated spare, swapped scan inputs and the four-state fault
       are each caught

The views (GDS, LEF, a Liberty model for each corner written in a session of its own, netlist, SPEF and both SDC files)
were written to ``build/pge/views``.

What failed
-----------

Nothing in A0. ``make signoff`` as a whole exited with an error because of A1 (record a1-04). The ``--release`` run
was first started by hand 3:22 into the run, beside the make, while A1's router was running. Together they ran out of
memory, and the kernel stopped A1's router at 23 GB. The ``--release`` run was stopped, A1's ECO was built again within
the same make (the A1 sign-off target depends on it), and the ``--release`` run was started again after A1's route had
finished. Only the second ``--release`` run is reported here.
