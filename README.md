# Sanicle-PGE

Sanicle-PGE is the pass gather engine of one printhead in a wide-format inkjet printer controller. For every print pass
it reads, from a row-major band in DRAM, the row that each of the head's 64 nozzles covers, turns the rows into columns
through a two-tile SRAM buffer and a register transpose, applies the pass mask and streams two columns of 64 nozzles per
256-bit beat to the head data formatter. One beat comes in from the AXI4 read port and one goes out every cycle at
1.0 GHz, 32 GB/s, which matches one LPDDR5-8000 x32 channel. The block is ASAP7, about 41,000 standard cells and 13 SRAMs,
hardened flat as level `pge`.

![routed pge](runs/full-10/layout.png)

*Routed layout of run full-10 (A0 of the current RTL): tile banks north and south of the staging in the west half,
mask banks in the east half, the pass-list SRAM in the southeast.*

## Current RTL and layout

At a660606 `pge_xpose` builds the due tile's strip 0 in the staging while the tile before drains, so a tile that
completes just after the tile before has left gives its first output beat within 13 cycles (before: up to 23). The
bench (1d422cb) checks the bound on every tile that completes without contention as the interface document defines
it, with directed read-back race walks (run readback-01).

**A0 of this RTL is signed off.** At 1c749f6 one `make signoff RECORD=--record THREADS=8` (run full-10) gave SIGNOFF
PASS on `pge` (29 checks, nothing pending): setup +9.5 ps at SS, hold +0.7 ps at FF, no slew, capacitance, routing or
DRC miss. Two flow changes made this layout close where release 1.0's flow left it at -135.4 ps (full-09):

- Global route derates M6 and M7 by 0.10 instead of 0.25 (4077161). M6 is the only east-west layer over the SRAMs, and
  with the stock derating routes over the mask banks detoured up to four times their length. Global route now ends at
  +2.5 ps (full-09: -184.0) and detailed route at -26.1 ps on extraction (full-09: -216.9).
- After each post-route repair round, the nets named in the router's leftover markers are routed again in a session
  of their own (`flow/eco_markers.tcl`, 1c749f6). The first round left 459 markers, and one such pass left 0.

`signoff run signoff/pge.toml --release` on the same database passes as well (30 checks, at 6ed267b, whose A0 flow is
1c749f6's; record `runs/full-10.rst`).

**A1 rebuilt on it passes every check of the sign-off command but the frozen M1 count** (run a1-10, `make a1
a1-signoff RECORD=--record THREADS=8` at 6ed267b): SIGNOFF OPEN on that one pending item, setup +9.2 ps at SS on A0's
own worst path, hold +0.7 ps at FF, no slew miss. Both changes are on 29 spare cells with no cell added, moved or
resized, and A1's M1 and cells equal A0's (own check `tests/base_layers.py`: 11 layers compared, none differs). The
planner (`flow/scripts/a1_plan.py`) builds change 1's count test and its flip-flop inside one spare cluster beside the
count's D drivers, taps `beats_passed[3]` at the spare nearest that register, reads `dp_idle` from A0's own copy near
the window, and takes relay chains by their total wire (`runs/a1-10.rst`). The frozen check counts each new VIA12 as an M1 change (55), which a metal-only change of this
A0 cannot avoid (see Open).

## Release 1.0 (RTL before a660606)

Release 1.0 is commit eabc9e4. At that commit one `make signoff RECORD=--record THREADS=8`, in a fresh clone with an
empty build folder, built A0 and A1 from the committed files and ran both sign-off configurations and every own check
(runs full-07 and a1-04). **A0 is signed off**: SIGNOFF PASS on `pge` (29 checks, nothing pending), `signoff run
signoff/pge.toml --release` passes as well (30 checks), and every own check passes. A1 was not signed off there: setup
missed by 71.3 ps at SS, and its M1 differed from A0's by 73 landing slivers.

At f951998, after the placement stage split, the A1 route passes and the shared clock walk, one more `make signoff
RECORD=--record THREADS=8` from an empty build folder (full-08) rebuilt A0 byte for byte: every compared database,
from placement to `6_final.odb`, has the release's MD5, the GDS differs only in its dates, and the sign-off command
and every own check repeat full-07's figures. A1 in the same run repeated a1-07's databases (run a1-08).

## A1 of release 1.0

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

Figures name the run that made them; records are in `runs/`. A0 is run full-10 (1c749f6), the layout of the current
RTL; A1 is run a1-10 (6ed267b), built on full-10's database. Release
1.0's figures, of the RTL before a660606, are in `runs/full-07.rst` and `runs/a1-07.rst`.

RTL freeze: commit a583c22, with later changes to the staging's column select (ae687ed, then 32769a7: one registered
select) and to the read-back of the due tile (a660606). The outline is frozen in the locked limits: core 208.224 x
138.240 um, die 212.544 x 142.560 um (30,300 um2).

| target (specification) | A0: measured | A1: measured | run |
|---|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | setup +9.5 ps at SS, +163.8 at TT, +233.8 at FF; `shift` +493.2 at SS | +9.2 ps at SS (A0's worst path; change 1's credit register +94.9), +160.8 at TT, +230.7 at FF; `shift` +492.4 | full-10, a1-10 |
| hold at FF, 8 ps uncertainty | +0.7 ps (`scan_in[7]` to a scan input); +7.4 at SS, +6.4 at TT | +0.7 ps (the same path as A0); +7.4 at SS, +6.4 at TT | full-10, a1-10 |
| port budgets: AXI 400 ps, stream 450 ps, APB 5 ns, from the mean clock arrival | pass; port skew 26.8 ps of 50 at SS | pass; port skew 26.8 ps | full-10, a1-10 |
| modes `func` and `shift` at 100 MHz, full scan, clock gating | both modes timed; 8 chains flush through the final netlist | both modes timed; 8 chains flush, with the 4 used spare flip-flops | full-10, a1-10 |
| outline about 3:2, 48% starting utilization, die at most 30,301 um2 | core 208.2 x 138.2 um (1.51:1), 47.6% at floorplan, die 30,300 um2 | same outline, pins and placement | full-10 |
| clock insertion at most 350 ps, every corner | 333.7 ps at SS, 262.4 at TT, 226.0 at FF, both modes (own check, sign-off parasitics) | 333.7, 262.4, 226.0 ps | full-10, a1-10 |
| clock skew at most 80 ps | 69.8 ps at SS, 49.7 at TT, 41.6 at FF, both modes (own check) | 69.8, 49.6, 41.6 ps | full-10, a1-10 |
| clock pin slew at TT at most 60 ps (sign-off limit) | 38.5 ps | 38.5 ps | full-10, a1-10 |
| signals on M1 to M7, M8 and M9 for power | routing passes with signals on M2 to M7; DRC 0 markers beyond the stock rules; LVS passes | routing (0 router markers), DRC and LVS pass | full-10, a1-10 |
| slew and capacitance limits | pass, worst slew 317.2 ps of 320 at SS | pass, worst slew 317.2 ps (A0's pin) | full-10, a1-10 |
| static IR drop within 2% per rail | 1.11% on VDD, 1.21% on VSS, at the 40 um bump sites | 1.08% and 1.18% | full-10, a1-10 |
| SLVT at most 25% of cells | 9.74% (4,823 of 49,532 cells) | 9.74% | full-10, a1-10 |
| spare cells within 2% of cell area in every region | 0.43 to 1.15% in each of 6 regions | spares record (`runs/a1-10/spares_record.txt`): 29 used (6 for change 1, 23 for change 2), the rest left | full-10, a1-10 |
| `bench_out_beats_per_kcycle` at least 990 | 997 | 997; 997 at 108 cycles of read latency, 960 at 120 | full-10, a1-10 |
| `bench_tile_to_out_cycles` at most 13 | 8, over every tile that completes without contention | 8 | full-10, a1-10 |
| about 50,000 cells (estimate) | 41,250 at synthesis, so the planned size is corrected to about 41,000; 49,532 routed | 0 cells added, removed, moved or resized | full-10, a1-10 |
| coverage 90% of lines and branches | 98.2% and 98.0% | 98.2% and 98.0% | full-10, a1-10 |
| mutants: 26 of 30, and 14 of 20 in control | 30 of 30, and 19 of 20 | 30 of 30, and 19 of 20 (the same survivor as in A0) | full-10, a1-10 |
| equivalence of the final netlist with its synthesis and with the RTL | both pass | both pass, against the patched RTL | full-10, a1-10 |
| A1 base layers equal to A0's | | equal: M1 and every layer below it, shape for shape (own check `tests/base_layers.py`); the sign-off command's frozen check counts 55 new VIA12s as M1 changes and stays open (`tool:` row) | a1-10 |
| power in the workload window | 126.2 mW (SRAMs by typical-only models, so an estimate) | 111.8 mW on A1's workload run | full-10, a1-10 |

## Status

Closed: the specification (`doc/`), the Murphi models and the Python reference model (both with the A1 rules), the full
RTL, the testbench with twelve runs, constraints for both modes, the flow from synthesis to GDS with its clock balance
stage, and `make signoff`, which builds A0 and A1, runs both sign-off configurations and every own check, and writes the
views of both revisions. A0 of the current RTL passes the sign-off command and its own checks (full-10, at 1c749f6):
the designed clock trunk, balanced on extraction, meets insertion and skew at every corner in both modes, and setup,
hold and slew pass after one post-route repair round, and the release bars pass on the same database. A1, rebuilt on
this A0 by `make a1 a1-signoff` (a1-10), has M1 and cells equal to A0's and passes every check but the frozen M1 count,
a `tool:` row. A seed soak, every bench run of each revision with 500 more
seeds (6,000 runs each, soak-01), found one miss: the tile-to-output figure counted a tile whose sink stalled after its
last R beat. The interface document and the bench now exclude such a tile, and both soaks then pass. The flow's clock
report and clock balance stage share one walk of the clock network (`flow/clock_walk.tcl`); the own check
`tests/clock_check.tcl` keeps its own, so that it shares no code with the flow that it checks. CI runs the flow
through global placement, legalized without timing repair, and took 18 minutes on a clean clone of 6ec0668 with an
empty home folder.

Every post-route script in the tree is part of the current flow, so none is kept only for an earlier layout. The
release 1.0 layout is rebuilt from eabc9e4.

Open:
- **A1 frozen M1** (`signoff/pending`), the one item between A1 and SIGNOFF PASS: the frozen check counts every new
  VIA12 as a change of M1 (55 in a1-10, 62 in a1-09, 63 in a1-07). A metal-only change on this kit needs new VIA12s,
  since every cell pin is on M1 and A0 leaves the spare gates' outputs without a landing (25 of a1-10's 111 new
  landings are on them). Run again with the same sign-off command (1.6d) on a1-10, the check gives the same kind of
  count. The M1 mask itself is unchanged (`tests/base_layers.py`, `make a1-base-layers`), so the item is listed as a
  fault of the check (`tool:`), with that own check standing in. A later A0 could land each spare output on a short M2
  stub, which would leave only the moved landings of existing pins; that needs a new A0 layout and was not done.
- Hold at FF (+0.7 ps, from the `scan_in[7]` port into the first flop of its chain) and the worst signal slew (317.2 of
  320 ps, a staging clock gate's enable) pass with little margin in A0 and A1. The flow's own report reads +7.8 ps on
  the same hold path: the port's budget counts from the `pclk` register whose arrival lies nearest the mean, and
  under each tool's parasitics that is a different register (`u_apb.request_address[2]_reg` at 57.1 ps in the flow,
  `spare_19_flop_0` at 51.4 ps in the sign-off command's FF run), which brings the data 5.2 ps earlier in the sign-off run; a capture clock 1.9 ps later makes up the rest of the
  7.1 ps (`runs/full-10.rst`).
- The first repair round's detailed route leaves markers that only a second session clears (459, full-10); each such
  session costs about 30 minutes.
- One mutant survives in control logic (`drain_done`, `runs/function-01.rst`); it is implied by the term beside it, so
  no test can reach it.
- A0 at 130 cycles of read latency, above the full-rate range, loses 2% of output rate (readback-01). This is not a
  stated figure.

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
