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

## Release 1.0

Release 1.0 is commit eabc9e4. At that commit one `make signoff RECORD=--record THREADS=8`, in a fresh clone with an
empty build folder, built A0 and A1 from the committed files and ran both sign-off configurations and every own check
(runs full-07 and a1-04). **A0 is signed off**: SIGNOFF PASS on `pge` (29 checks, nothing pending), `signoff run
signoff/pge.toml --release` passes as well (30 checks), and every own check passes. **A1 is not signed off**: its
function passes every check, but setup misses by 71.3 ps at SS, and the frozen check counts changed V1 landings under M1
(both in `signoff/pending`, verdict SIGNOFF OPEN, and `--release` fails on them); its M1 also differs from A0's by 73
landing slivers. Later commits add the second review of the A1 patch, A1's read-latency limit in the interface and a
bench check of it (68c8fe3), and these records; none of them changes a database.

## Targets and results

Figures name the run that made them; records are in `runs/`. The placed and routed databases of full-07 are byte for
byte those of full-05, and its final database that of full-06 (MD5), so full-06's records also describe the release
layout.

RTL freeze: commit a583c22, with later changes to the staging's column select (ae687ed, then 32769a7: one registered
select). The outline is frozen in the locked limits: core 208.224 x 138.240 um, die 212.544 x 142.560 um (30,300 um2).

| target (specification) | A0: measured | A1: measured | run |
|---|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | setup +13.4 ps, every mode and corner | **-71.3 ps** at SS (count test on spare gates); +161.9 at TT, +201.5 at FF | full-07, a1-04 |
| hold at FF, 8 ps uncertainty | +5.1 ps | +5.1 ps | full-07, a1-04 |
| port budgets: AXI 400 ps, stream 450 ps, APB 5 ns, from the mean clock arrival | pass; port skew 19.3 ps of 50 at SS | pass; port skew 19.4 ps | full-07, a1-04 |
| modes `func` and `shift` at 100 MHz, full scan, clock gating | both modes timed; 8 chains flush through the final netlist | 8 chains flush, with the 3 used spare flip-flops | full-07, a1-04 |
| outline about 3:2, 48% starting utilization, die at most 30,301 um2 | core 208.2 x 138.2 um (1.51:1), 47.7% at floorplan, die 30,300 um2 | same outline, pins and placement | full-07 |
| clock insertion at most 350 ps, every corner | 335.5 ps at SS, 267.7 at TT, 234.0 at FF, both modes (own check, sign-off parasitics) | 335.4, 267.5, 233.7 ps | full-07, a1-04 |
| clock skew at most 80 ps | 75.5 ps at SS, 54.9 at TT, 48.8 at FF, both modes (own check) | 75.8, 55.0, 48.8 ps | full-07, a1-04 |
| clock pin slew at TT at most 60 ps (sign-off limit) | 59.8 ps | 59.8 ps | full-07, a1-04 |
| signals on M1 to M7, M8 and M9 for power | routing passes with signals on M2 to M7; DRC 0 markers beyond the stock rules; LVS passes | DRC, LVS, routing pass | full-07, a1-04 |
| slew and capacitance limits | pass, worst slew 313.6 ps of 320 at SS | pass | full-07, a1-04 |
| static IR drop within 2% per rail | 1.10% on VDD, 1.19% on VSS, at the 40 um bump sites | 1.07% and 1.15% | full-07, a1-04 |
| SLVT at most 25% of cells | 8.82% | 8.82% | full-07, a1-04 |
| spare cells within 2% of cell area in every region | 0.47 to 1.11% in each of 6 regions | spares record (`runs/a1-03/spares_record.txt`, from `tests/spares_record.py`, repeated in a1-04): 31 used (5 and 26), the rest left | full-07, a1-04 |
| `bench_out_beats_per_kcycle` at least 990 | 997 | 997; 997 at 108 cycles of read latency, 960 at 120 (68c8fe3, after the release) | full-07, a1-04 |
| `bench_tile_to_out_cycles` at most 13 | 8 | 8 | full-07, a1-04 |
| about 50,000 cells (estimate) | 41,014 at synthesis, so the planned size is corrected to about 41,000; 49,092 routed | 0 cells added, removed, moved or resized | full-07, a1-04 |
| coverage 90% of lines and branches | 98.2% and 98.0% | 3 of 3 items pass | full-07, a1-04 |
| mutants: 26 of 30, and 14 of 20 in control | 30 of 30, and 19 of 20 | pass (one survivor in control, as in A0) | full-07, a1-04 |
| equivalence of the final netlist with its synthesis and with the RTL | both pass | both pass, against the patched RTL | full-07, a1-04 |
| A1 base layers equal to A0's | | **M1 differs** by 73 V1-landing slivers (0.0142 um2); layers below M1 equal | a1-04 |
| power in the workload window | 124.6 mW (90 mW of it in the SRAMs, typical-only models, so an estimate) | 107.8 mW on A1's workload run | full-07, a1-04 |

## Status

Closed: the specification (`doc/`), the Murphi models and the Python reference model (both with the A1 rules), the full
RTL, the testbench with twelve runs, constraints for both modes, the flow from synthesis to GDS with its clock balance
stage, and `make signoff`, which builds A0 and A1, runs both sign-off configurations and every own check, and writes the
views of both revisions. A0 passes the sign-off command, its release bars and every own check from an empty build
folder at one commit (full-07): the designed clock trunk, balanced on extraction, meets insertion and skew at every
corner in both modes; setup, hold and slew pass after the post-route repair rounds.

Open:
- **A1 setup** (`signoff/pending`, three attempts): -158.5 ps in a1-01, -128.8 ps with the new mapping on full-04, -99.6
  ps in a1-02 and -71.3 ps in a1-03 and a1-04. The four-credit test needs two levels of x1 spare gates and about 27 um of
  wire in front of the issue decision, which has about 610 ps of A0 logic after it; the nearest spare clusters stand 12
  to 15 um away. A metal-only change cannot resize or move cells; closing it needs spares beside the issue logic in A0.
- **A1 frozen M1** (`signoff/pending`): the check counts the V1 landings that changed on the touched pins under M1 (64).
  New connections to spare pins need V1 landings, and the router moves some landings of rerouted nets along their pins.
  The M1 mask differs from A0's by the M1 enclosures of landings that reach past a pin's end (73 slivers, 0.0142 um2;
  `tests/base_layers.py`, `make a1-base-layers`), so A1's base layers do not fully match A0's. The router takes any
  access point of a cell class, and neither a preferred access point nor its via-in-pin option keeps a landing where A0
  had it (a1-04).
- In full-07, `make signoff` exited with an error: besides A1's open items, A1's first ECO route was stopped for lack of
  memory when a second sign-off run was started by hand beside it, and A1's views were written afterwards by `make
  a1-views` in the same clone (a1-04).
- Clock-pin slew at TT (59.8 ps of 60), worst signal slew (313.6 of 320 ps) and hold (+5.1 ps) pass with little margin.
- Global route still ends slightly negative (-4.7 ps in full-05 and full-07), so detailed routing starts without setup
  margin; the repair rounds after it take back the 30 ps that routing costs.
- CI (`make ci`) takes 29 to 34 minutes, over its 20-minute aim: placement repair runs all its passes against a path
  that it cannot fix under the scaled wire estimate (-152 ps at the tile banks' address pins).
- One mutant survives in control logic (`runs/function-01.rst`); it is implied by the term beside it, so no test can
  reach it.
- The clock network walk stands in three scripts (`flow/clock_report.tcl`, `flow/eco_clock.tcl` and the own check
  `tests/clock_check.tcl`).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the RTL (lock, design, bench, coverage, mutants), the flow from synthesis to placement with
its constraint and floorplan checks, the early sign-off run on the placed database, the reference model's tests and the
four-state reset check. Other targets: `make model` (Murphi models of A0 and A1, outside CI), `make a1-sources` (the A1 RTL and testbench, patched into `build/a1`), `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make eco` (post-route repair in two rounds), `make slew` (a last round for nets still over the slew limit), `make clock-eco` (clock balance on the extracted layout, then a repair round), `make final`, `make views`
(GDS, LEF, a Liberty model per corner, netlist, SPEF and SDC in `build/pge/views`), `make a1` (A1 on A0's routed database), `make a1-signoff`, `make a1-spares` (the spares record) and `make signoff`, which builds A0 and A1 to GDS and runs both sign-off configurations and all own checks (hours, outside CI; `RECORD=--record` writes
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
