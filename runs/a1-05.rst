a1-05: change 1 on a register, and the route on landing copies
================================================================

``make a1 a1-signoff RECORD=--record THREADS=8 A1_BASE=/var/cache/pge-rel-build/pge`` at 590f7e4 in a fresh clone, on
full-07's final database (release 1.0). Two things changed against a1-04.

Change 1 on a register
----------------------

In a1-04 the count test stood on two levels of x1 spare gates between the count registers and the issue decision, and
setup missed by 71.3 ps. The count registers' D pins had 305 to 315 ps to spare at SS in full-07 (the flow's timing on
the full-07 database, before the change), so the two levels moved in front of a spare flip-flop, ``credit_upper``,
which loads ``|credit_count[5:2]`` of the next cycle, and the decision reads its QN through one AO22. The planner took 6
spare cells for change 1 (2 NOR2, 1 NAND2, 1 SDFH, 2 AO22) and 26 for change 2, as before.

==========================  ==============  ==============
figure                      a1-04           a1-05
==========================  ==============  ==============
setup at SS (sign-off)      -71.3 ps        +12.0 ps
failing endpoints           284             0
hold at FF (sign-off)       +5.1 ps         +5.1 ps
equiv, rtl                  pass            pass
==========================  ==============  ==============

Landing copies
--------------

The cells on the 66 touched nets (193 of them) went onto copies of their masters for the route
(``flow/scripts/a1_landing.py``): 73 pins that A0 landed on past their ends were held to a 42 nm piece at A0's via, and
265 other pins on touched nets were cut back by VIA12's M1 enclosure. The route ended with 0 router markers in 24
minutes. Landings reaching past a pin:

==========================  ==============  ==============
V1 landings past a pin      a1-04           a1-05
==========================  ==============  ==============
A0's, gone                  28              3
new                         45              3
M1 mask difference          73 shapes,      6 shapes,
                            0.0142 um2      0.001006 um2
==========================  ==============  ==============

All six lie within 3 um of each other at about (105, 106) um, on ``net11688`` and two clock leaf nets of the staging
(``gated_clk_part1`` of blocks [12][1] and [1][12] row 3), which the router moved beside the touched nets. Copying A0's
wires back onto the 11 nets that the router moved gave 5 shorts and 2 cut shorts in the router's own check
(``drt::check_drc`` over their area, 211 markers against 193 without the copy), so at least some of them moved to make
room; the probe is not part of the flow.

Sign-off
--------

::

    SIGNOFF FAIL pge_a1 (not signed off): 27 passed; failed: routing; open: frozen;
    not applicable: antenna, rebuilt, levels, faults, record

    ERROR routing  5 of 6 items passed: openroad exited with 1: [ERROR DRT-1011] Access odb::Point not found for
                   iterm _31923_/A
    OPEN  frozen   layer/M1: 68 changes: _00351_ (VIA12 new at 130.977 13.545), _00381_ (VIA12 new at 156.519
                   28.935), ... and 63 more
    PASS  slack    39 of 39 items passed (setup +12.0 ps at SS, hold +5.1 ps at FF)
    PASS  lock, design, bench, coverage, mutants, gatesim (24 of 24), equiv and rtl against the patched RTL, drc, lvs,
          clocks, electrical, goals (0 cells added, removed, moved or resized), power (110.2 mW), ir

The routing check failed for a reason of the flow's own: the cells went back to the kit's masters with their pins
still pointing at the copies' access points, so the router could not read the database again. 6919032 clears those
pointers and finds pin access once more; run a1-06 repeats this run with it.

Own checks: clock in both modes (335.6 / 260.9 / 74.8 ps at SS, 268.8 / 213.3 / 55.5 at TT, 235.0 / 185.6 / 49.4 at FF,
latest, earliest and skew), scan flush through all 8 chains, SLVT 8.82%, spares record, four-state on the patched RTL
and every planted fault pass; the base-layer check fails on the six M1 shapes above.
