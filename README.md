# Sanicle-PGE

Sanicle-PGE is the pass gather engine of one printhead in a wide-format inkjet printer controller. For every print pass
it reads, from a row-major band in DRAM, the row that each of the head's 64 nozzles covers, turns the rows into columns
through a two-tile SRAM buffer and a register transpose, applies the pass mask and streams two columns of 64 nozzles per
256-bit beat to the head data formatter. One beat comes in from the AXI4 read port and one goes out every cycle at
1.0 GHz, 32 GB/s, which matches one LPDDR5-8000 x32 channel. The block is ASAP7, about 41,000 standard cells and 13 SRAMs,
hardened flat as level `pge`.

![routed pge](runs/full-07/layout.png)

*Routed layout of run full-07 (release 1.0): tile banks north and south of the staging in the west half, mask banks in
the east half, the pass-list SRAM in the southeast.*

## RTL after release 1.0

At a660606 `pge_xpose` builds the due tile's strip 0 in the staging while the tile before drains, so a tile that
completes just after the tile before has left gives its first output beat within 13 cycles (before: up to 23). The
bench (1d422cb) checks the bound on every tile that completes without contention as the interface document defines
it, with directed read-back race walks (run readback-01). **The tables below are of release 1.0's layout, built from
the RTL before a660606.** The bench, coverage and mutant figures in the table are of the new RTL.

A0 has no signed-off layout of the new RTL yet. Run full-09 laid it out with release 1.0's flow from an empty build
folder: global route ended at -184.0 ps of setup slack (release 1.0: -4.7) and detailed route at -216.9 ps on
extraction (release 1.0: -36.9). The first post-route repair round stopped on a router error (GRT-0703) in every setup
pass. Without buffer removal (f99405e) the passes run through, to +10.1 ps on their estimate, and the round gave
-135.4 ps and a TNS of -1,421 ps on extraction: one column-select path into `beat_data[234]` stays 145 ps below its
estimate, the next one is at -76.0 ps. The leading paths are those that
led in release 1.0 too, the column select into `beat_data` and the enables of the staging's row clock gates, but the
first global route read them 350 ps worse than the tree stage's estimate, in a congested band between the south tile
banks and the mask banks. A1 was not rebuilt on it.

## Release 1.0

Release 1.0 is commit eabc9e4. At that commit one `make signoff RECORD=--record THREADS=8`, in a fresh clone with an
empty build folder, built A0 and A1 from the committed files and ran both sign-off configurations and every own check
(runs full-07 and a1-04). **A0 is signed off**: SIGNOFF PASS on `pge` (29 checks, nothing pending), `signoff run
signoff/pge.toml --release` passes as well (30 checks), and every own check passes. A1 was not signed off there: setup
missed by 71.3 ps at SS, and its M1 differed from A0's by 73 landing slivers.

At f951998, after the placement stage split, the A1 route passes and the shared clock walk, one more `make signoff
RECORD=--record THREADS=8` from an empty build folder (full-08) rebuilt A0 byte for byte: every compared database,
from placement to `6_final.odb`, has the release's MD5, the GDS differs only in its dates, and the sign-off command
and every own check repeat full-07's figures. A1 in the same run repeated a1-07's databases (run a1-08).

## A1 after the release

At 5df05e8, `make a1 a1-signoff RECORD=--record THREADS=8` in a fresh clone rebuilt A1 on release 1.0's A0 database
(run a1-07). Change 1 reads its count test from a register of its own, built on a spare flip-flop. The touched nets
are routed on landing copies of their cells, which keep each V1 landing inside its pin or on A0's own landing, and the
route is repeated for any net whose landing still differs (two passes were needed). **A1's M1 and every layer below it
now equal A0's, shape for shape** (`tests/base_layers.py`), and A1 passes every check of the sign-off command but the
frozen M1 count (28 checks, setup +12.0 ps at SS, hold +5.1 ps at FF). **A1 is still not signed off**: the verdict is
SIGNOFF OPEN on that one pending item. The frozen check counts each new VIA12 as a change of M1 (63 of them), even
though its M1 enclosure lies inside the pin or on A0's landing. A metal-only change on this kit cannot avoid new VIA12s,
because every cell pin is on M1 and no A0 wire reaches a used spare gate's output (28 of the 109 new landings), and the statement of work lets M2 and
above and their vias change. The item therefore stays in `signoff/pending` as a fault of the check (a `tool:` row),
and the base-layer check stands in for it. The A0 database and release 1.0 are unchanged.

## Targets and results

Figures name the run that made them; records are in `runs/`. The placed and routed databases of full-07 are byte for
byte those of full-05, and its final database that of full-06 (MD5), so full-06's records also describe the release
layout. Run full-08 (f951998) rebuilt the same A0 databases and repeated every A0 figure below, and its A1 (a1-08)
the same A1 databases as a1-07.

RTL freeze: commit a583c22, with later changes to the staging's column select (ae687ed, then 32769a7: one registered
select). The outline is frozen in the locked limits: core 208.224 x 138.240 um, die 212.544 x 142.560 um (30,300 um2).

| target (specification) | A0: measured | A1: measured | run |
|---|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | setup +13.4 ps, every mode and corner | +12.0 ps at SS, +161.3 at TT, +201.1 at FF (a1-04: -71.3 ps at SS) | full-07, a1-07 |
| hold at FF, 8 ps uncertainty | +5.1 ps | +5.1 ps | full-07, a1-07 |
| port budgets: AXI 400 ps, stream 450 ps, APB 5 ns, from the mean clock arrival | pass; port skew 19.3 ps of 50 at SS | pass; port skew 19.2 ps | full-07, a1-07 |
| modes `func` and `shift` at 100 MHz, full scan, clock gating | both modes timed; 8 chains flush through the final netlist | 8 chains flush, with the 4 used spare flip-flops | full-07, a1-07 |
| outline about 3:2, 48% starting utilization, die at most 30,301 um2 | core 208.2 x 138.2 um (1.51:1), 47.7% at floorplan, die 30,300 um2 | same outline, pins and placement | full-07 |
| clock insertion at most 350 ps, every corner | 335.5 ps at SS, 267.7 at TT, 234.0 at FF, both modes (own check, sign-off parasitics) | 335.6, 268.8, 235.0 ps | full-07, a1-07 |
| clock skew at most 80 ps | 75.5 ps at SS, 54.9 at TT, 48.8 at FF, both modes (own check) | 74.8, 55.5, 49.4 ps | full-07, a1-07 |
| clock pin slew at TT at most 60 ps (sign-off limit) | 59.8 ps | 59.8 ps | full-07, a1-07 |
| signals on M1 to M7, M8 and M9 for power | routing passes with signals on M2 to M7; DRC 0 markers beyond the stock rules; LVS passes | DRC, LVS, routing pass | full-07, a1-07 |
| slew and capacitance limits | pass, worst slew 313.6 ps of 320 at SS | pass, worst slew 313.9 ps | full-07, a1-07 |
| static IR drop within 2% per rail | 1.10% on VDD, 1.19% on VSS, at the 40 um bump sites | 1.07% and 1.16% | full-07, a1-07 |
| SLVT at most 25% of cells | 8.82% | 8.82% | full-07, a1-07 |
| spare cells within 2% of cell area in every region | 0.47 to 1.11% in each of 6 regions | spares record (`runs/a1-07/spares_record.txt`, from `tests/spares_record.py`): 32 used (6 for change 1, 26 for change 2), the rest left | full-07, a1-07 |
| `bench_out_beats_per_kcycle` at least 990 | 997 | 997; 997 at 108 cycles of read latency, 960 at 120 | full-07, a1-07; the same on the new RTL (readback-01) |
| `bench_tile_to_out_cycles` at most 13 | 8, over every tile that completes without contention (new RTL and bench) | 8 | readback-01 (full-07 and a1-07 gave 8 on the earlier bench, which left out tiles that complete soon after the tile before has left) |
| about 50,000 cells (estimate) | 41,014 at synthesis, so the planned size is corrected to about 41,000; 49,092 routed | 0 cells added, removed, moved or resized | full-07, a1-07 |
| coverage 90% of lines and branches | 98.2% and 98.0% | 98.2% and 98.0% | readback-01 (`make ci-function` on 1d422cb) |
| mutants: 26 of 30, and 14 of 20 in control | 30 of 30, and 19 of 20 | 30 of 30, and 19 of 20 (the same survivor as in A0) | readback-01 (on the bench of 271558d; A1 on 1d422cb gave 18 of 20) |
| equivalence of the final netlist with its synthesis and with the RTL | both pass | both pass, against the patched RTL | full-07, a1-07 |
| A1 base layers equal to A0's | | equal: M1 and every layer below it, shape for shape (own check `tests/base_layers.py`; a1-06: 6 M1 shapes differed, a1-04: 73). The sign-off command's frozen check counts 63 new VIA12s as M1 changes and stays open (`tool:` row) | a1-07 |
| power in the workload window | 124.6 mW (90 mW of it in the SRAMs, typical-only models, so an estimate) | 110.2 mW on A1's workload run | full-07, a1-07 |

## Status

Closed: the specification (`doc/`), the Murphi models and the Python reference model (both with the A1 rules), the full
RTL, the testbench with twelve runs, constraints for both modes, the flow from synthesis to GDS with its clock balance
stage, and `make signoff`, which builds A0 and A1, runs both sign-off configurations and every own check, and writes the
views of both revisions. A0 passes the sign-off command, its release bars and every own check from an empty build
folder at one commit (full-07, and again byte for byte at f951998 in full-08): the designed clock trunk, balanced on extraction, meets insertion and skew at every
corner in both modes; setup, hold and slew pass after the post-route repair rounds. A1's two changes on spare cells
pass every check of the sign-off command except the frozen M1 count, and A1's base layers, M1 included, equal A0's
(a1-07). A seed soak, every bench run of each revision with 500 more seeds (6,000 runs each, soak-01), found one miss: the
tile-to-output figure counted a tile whose sink stalled after its last R beat. The interface document and the bench
now exclude such a tile; the RTL did not change, and both soaks then pass. The flow's clock report and clock balance
stage share one walk of the clock network (`flow/clock_walk.tcl`); the own check `tests/clock_check.tcl` keeps its
own, so that it shares no code with the flow that it checks. CI runs the flow through global placement, legalized without timing repair, and took 13 minutes on a clean
clone of f265025 (33 before), 22 minutes on 0f78e2d with a flow run beside it.

Open:
- **A1 frozen M1** (`signoff/pending`, a1-07): the frozen check counts every new VIA12 as a change of M1 (63). A
  metal-only change on this kit needs them, since every cell pin is on M1 and no A0 wire reaches a used spare gate's output. Run again on a1-07's database, the check gives the same count.
  The M1 mask itself is unchanged (`tests/base_layers.py`, `make a1-base-layers`), so the item is listed as a fault of
  the check (`tool:`), with that own check standing in. A1 is therefore not signed off.
- `--release` was run on A0 in full-07, not again in full-08, whose database is the same.
- Clock-pin slew at TT (59.8 ps of 60), worst signal slew (313.6 of 320 ps) and hold (+5.1 ps) pass with little margin.
- Global route still ends slightly negative (-4.7 ps in full-05 and full-07), so detailed routing starts without setup
  margin; the repair rounds after it take back the 30 ps that routing costs.
- One mutant survives in control logic (`runs/function-01.rst`); it is implied by the term beside it, so no test can
  reach it.
- **A0 and A1 have not been laid out and signed off on the RTL of a660606** (full-09: -135.4 ps of setup slack after
  the first post-route repair round). Release 1.0 stays the signed-off
  layout, of the RTL before the tile-to-output mend. The flow needs a placement that keeps the band between the
  south tile banks and the mask banks clear for the column select and the row-gate enables; the post-route repair
  runs without buffer removal since f99405e, and GRT-0703 no longer cuts it short.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the RTL (lock, design, bench, coverage, mutants), the flow from synthesis through global
placement, legalized without timing repair (`build/pge/4_3_legal.odb`), with its constraint and floorplan checks, the
early sign-off run on that database, the scan flush and spare checks on it, the reference model's tests and the
four-state reset check. The SLVT share comes from timing repair, so it is checked on the final database only. Other targets: `make model` (Murphi models of A0 and A1, outside CI), `make a1-sources` (the A1 RTL and testbench, patched into `build/a1`), `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make eco` (post-route repair in two rounds), `make slew` (a last round for nets still over the slew limit), `make clock-eco` (clock balance on the extracted layout, then a repair round), `make final`, `make views`
(GDS, LEF, a Liberty model per corner, netlist, SPEF and SDC in `build/pge/views`), `make a1` (A1 on A0's routed database), `make a1-signoff`, `make a1-spares` (the spares record), `make soak` and `make a1-soak` (every bench run again with `SOAK_SEEDS` other seeds from `SOAK_FIRST`, 100 from 1000 by default, by the sign-off command's bench; `tests/soak/seeds.py` writes the design file) and `make signoff`, which builds A0 and A1 to GDS and runs both sign-off configurations and all own checks (hours, outside CI; `RECORD=--record` writes
`runs/signoff.csv`). Results go to `build/`, which is not committed.

Required tools, all on the machine's PATH: `signoff` (the sign-off command; only its SIGNOFF PASS is a sign-off),
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with pytest, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, a Python with the klayout module in `PYTHON_EXE` (for the GDS comparisons of A1), and rumur for `make model`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`), integration notes, design review table |
| `rtl/`, `sim/` | RTL, one module per file, and behavioural models of the three SRAM macros |
| `tb/` | the self-checking testbench, twelve runs named in `design.json` |
| `eco/` | the metal-only respin A1: RTL and testbench patches, their make rules and design file |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, placement and later stages, driven by the `Makefile` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | the project's own checks and their planted faults |
| `runs/` | table of runs and a record of each run that decided something |
