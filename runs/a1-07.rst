a1-07: A1 with its M1 equal to A0's
====================================

``make a1 a1-signoff RECORD=--record THREADS=8 A1_BASE=/var/cache/pge-rel-build/pge`` at 5df05e8 in a fresh clone, on
full-07's final database (release 1.0), whose ``build/pge`` is a link to that run's folder. The plan and the two changes
are a1-06's. What changed is how the touched nets are routed, since in a1-06 the router had moved three nets beside
them onto new access points, which left 6 M1 shapes that differ from A0.

Passes tried on a1-06's database
--------------------------------

The route is now repeated in passes (``eco/a1_flow.mk``, ``flow/a1_eco.tcl``). After each pass
``flow/scripts/a1_compare.py`` lists the nets whose landings past a pin differ from A0's, and the next pass routes them
again with their cells on landing copies. Before the full run, three such passes were run by hand on a1-06's routed
database, each about 25 minutes and 23 GB at 8 threads. Each taught one fix:

.. list-table::
   :header-rows: 1

   * - pass
     - nets routed again
     - landings past a pin that differ (gone, new)
     - what it showed
   * - 1 (a1-06)
     - 66
     - 3, 3
     - three nets moved by the router
   * - 2
     - 4
     - 2, 2
     - the router moved other nets instead; a level piece 42 nm long let the via slide 7 nm along it (``_29046_``)
   * - 3
     - 3
     - 1, 0
     - with the nets moved before held at their landings and level pieces centred on A0's via, only one landing was
       left, and it was listed under A0's net (``spare_10_low``) rather than A1's (``a1_underrun_relay_0``)
   * - 4
     - 1
     - 1, 1
     - on a pin 37 nm long the piece could not be centred inside the pin, and the via came down 10 nm off A0's

The scripts then gained those fixes. A gone landing is charged to the net that reaches its pin in A1, every net that an
earlier pass changed (planned or moved) is held at its present landings, and a level piece is centred on A0's via,
reaching past the pin's end on a short pin.

Changes and routing
-------------------

Both changes take the same 32 spare cells as in a1-06. Pass 1 routed the 66 touched nets on 193 landing copies and moved
4 other nets, one of which (``net15800``) came down past a pin where A0 had not. Pass 2 routed that net again, with 140
cells on landing copies (178 pins held at their landings, 9 cut back, 1 held at A0's landing), and left no landing that
differs past a pin. Both passes ended with 0 router markers. Pass 1 took 26 minutes and pass 2 took 22, both at 24 GB
peak, and the whole of ``make a1`` took 52 minutes. No cell was added, removed, moved or resized.

::

    nets with new wires       70, 4 of them not in the plan
    V1 landings on M1         147171 in A0, 147199 in A1, 81 gone, 109 new
    V1 landings gone reaching past the pin's own M1   0
    V1 landings new  reaching past the pin's own M1   0

Sign-off
--------

::

    SIGNOFF OPEN pge_a1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults,
    record

    OPEN  frozen  layer/M1: 63 changes: _00351_ (VIA12 new at 130.977 13.545), _00381_ (VIA12 new at 156.519 28.935),
                  ... and 58 more
    PASS  slack   setup +12.0 ps at SS (transposed_select[0] to beat_data[28] in the staging), +161.3 at TT, +201.1
                  at FF; hold +5.1 ps at FF

Every other check passes, with a1-06's figures: bench 16 of 16, coverage 98.2% and 98.0%, mutants 30 of 30 and 19 of
20 in control, gatesim, equivalence and the RTL check against the patched RTL, routing (0 router violations), DRC,
LVS, IR drop 1.07% on VDD and 1.16% on VSS, power 110.2 mW, clock-pin slew 59.8 ps of 60 at TT, port skew 19.2 ps,
worst slew 313.9 ps of 320, and the goals (0 cells added, removed, moved or resized). 70 nets were routed again
(a1-06: 77).

The frozen item lists 63 new VIA12s (a1-06: 68). The check counts a VIA12 as a change of M1 even where its M1
enclosure lies inside the pin or on A0's own landing, and each used spare output needs one, since it had no landing in
A0. The statement of work lets M2 and above and their vias change, so the item stays in ``signoff/pending`` as a fault
of the check (``tool:``), with the base-layer check below standing in.

Own checks
----------

- Base layers (``tests/base_layers.py``, ``make a1-base-layers``): **pass**, 11 layers compared and none differs. M1
  has 415,073 merged shapes in both revisions (a1-06: 6 shapes differed, a1-04: 73).
- Clock in both modes (latest, earliest, skew): 335.6 / 260.9 / 74.8 ps at SS, 268.8 / 213.3 / 55.5 at TT, 235.0 /
  185.6 / 49.4 at FF: pass.
- Scan flush through all 8 chains with the four used spare flip-flops, SLVT 8.82%, four-state reset on the patched
  RTL, and every planted fault of the A0 and A1 sets: pass.
- Spares record (``runs/a1-07/spares_record.txt``): 32 used, 6 for change 1 and 26 for change 2, the rest left, as in
  a1-06. Pass.

``make a1 a1-signoff`` ended with exit status 0.

Frozen group run again
----------------------

On 2026-12-26, to see whether the ``tool:`` row still holds, ``signoff run signoff/pge_a1.toml --only frozen`` ran
once more in a1-07's clone on its database, with the same command (1.6d)::

    OPEN  frozen       7 of 8 items passed
            fail layer/M1: 63 changes: _00351_ (VIA12 new at 130.977 13.545), _00381_ (VIA12 new at 156.519 28.935),
                           ... and 58 more
    SIGNOFF PARTIAL pge_a1 (not signed off): 0 passed; open: frozen

The row stays. ``flow/scripts/a1_compare.py`` now also sorts each new V1 landing by the pin under it; run at the
commit that added it, on a1-07's two databases::

    V1 landings on M1         147171 in A0, 147199 in A1, 81 gone, 109 new
    V1 landings new  reaching past the pin's own M1   0
    V1 landings new  on a pin that A0 reached elsewhere   81
    V1 landings new  on a pin that A0 did not reach       28
      spare_10_inv/Y ... spare_3_inv/Y (the outputs of the 28 used spare gates)

The 28 are unavoidable on the released A0, since no A0 wire reaches a spare gate's output. The 81 lie inside their
pins, so only the V1 cut moved. Holding them at A0's landing as well was not run as a pass: the plan ("Routing the
changes") gives why only landings past a pin are held, and it would leave the 28.

Open
----

Only the frozen count of new VIA12s keeps A1 from SIGNOFF PASS. ``--release`` was not run on A1, since it cannot pass
with an item open.
