# Sanicle-PGE

Sanicle-PGE is the pass gather engine of one printhead in a wide-format inkjet printer controller. For every print pass
it reads, from a row-major band in DRAM, the row that each of the head's 64 nozzles covers, turns the rows into columns
through a two-tile SRAM buffer and a register transpose, applies the pass mask and streams two columns of 64 nozzles per
256-bit beat to the head data formatter. One beat comes in from the AXI4 read port and one goes out every cycle at
1.0 GHz, 32 GB/s, which matches one LPDDR5-8000 x32 channel. The block is ASAP7, about 41,000 standard cells and 13 SRAMs,
hardened flat as level `pge`.

![placed pge](runs/place-01/layout.png)

*Placed database of run place-01: tile banks north and south of the staging, mask banks in the east half, the pass-list
SRAM in the southeast.*

## Targets and results

Figures name the commit and the run that made them; records are in `runs/`. The design is **not signed off**: the
first complete `signoff run` (full-01) ends in SIGNOFF FAIL, with every miss listed in `signoff/pending`.

| target (specification) | measured | commit, run |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | setup -83.9 ps on the routed layout (83 endpoints); +1.0 ps after placement | 84006e3, full-01; 9d2b31b, place-01 |
| hold at FF, 8 ps uncertainty | -20.8 ps (179 endpoints); no hold repair after routing yet | 84006e3, full-01 |
| port budgets: AXI 400 ps, stream 450 ps, APB 5 ns, from the mean clock arrival | sdc, constrained and exceptions pass | 84006e3, full-01 |
| modes `func` and `shift` at 100 MHz, full scan, clock gating | both modes timed; 8 chains (7 on `clk`, 1 on `pclk`) flush in simulation | 84006e3, full-01; 9d2b31b, place-01 |
| outline about 3:2, 48% starting utilization | core 207.8 x 138.2 um (1.50:1), 47.9% | 9d2b31b, place-01 |
| clock insertion at most 350 ps | 342 ps | 84006e3, full-01 |
| clock skew at most 80 ps | 111 ps (sign-off's figure); the own check has not run on the final layout | 84006e3, full-01 |
| signals on M1 to M7, M8 and M9 for power | routing passes with signals on M2 to M7; LVS passes; DRC has 2 markers (M4.W.3) | 84006e3, full-01 |
| static IR drop within 2% per rail | 1.12% at the 40 um bump sites | 84006e3, full-01 |
| SLVT at most 25% of cells | 5.3% | 84006e3, route-01 |
| spare cells within 2% of cell area in every region | 0.56% to 1.19% by region, every spare flop on an ungated leaf | 9d2b31b, place-01 |
| `bench_out_beats_per_kcycle` at least 990 | 997 | 84006e3, full-01 |
| `bench_tile_to_out_cycles` at most 13 | 8 | 84006e3, full-01 |
| about 50,000 cells (estimate) | 40,454 at synthesis, so the planned size is corrected to about 41,000; 44,790 routed | 84006e3, full-01 |
| coverage 90% of lines and branches | 98.2% and 98.0% | 84006e3, full-01 |
| mutants: 26 of 30, and 14 of 20 in control | 30 of 30, and 19 of 20 | 84006e3, full-01 |

## Status

Closed: the specification (`doc/`), the two Murphi models and the Python reference model, the full RTL, the
testbench with twelve runs, mutants and coverage in CI, constraints for both modes, and the flow through placement on the
designed floorplan. A first routed GDS exists, and its complete sign-off run passes 25 checks (among them equivalence,
RTL match, crossings, gate-level simulation, routing, LVS, power and IR drop).

Open (each in `signoff/pending`, see `runs/full-01.rst`):
- Setup at SS (-83.9 ps) and hold at FF (-20.8 ps) on sign-off's extraction, which reads the clock and the mask-select
  fan-out far heavier than the flow's own extraction did.
- Clock pin slew at TT (148.7 ps against 60) and clock skew (111 ps against 80).
- Slew on the scan enable net, which is not buffered after stitching.
- Two DRC markers of rule M4.W.3, and `runs/signoff.csv` not yet recorded.
- The clock trunk on M6 and M7 that the plan describes was not built; the tree comes from the stock builder.
- One mutant survives in control logic (`runs/function-01.rst`); it is implied by the term beside it, so no test can
  reach it.
- RTL freeze, the hand-off views and the metal-only respin (A1) are not started.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the RTL (lock, design, bench, coverage, mutants), the flow from synthesis to placement with
its constraint and floorplan checks, the early sign-off run on the placed database, the reference model's tests and the
four-state reset check. Other targets: `make model` (Murphi models, outside CI), `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make final`, and `make signoff`, which builds to GDS and runs the whole
sign-off command and the own checks (hours, outside CI). Results go to `build/`, which is not committed.

Required tools, all on the machine's PATH: `signoff` (the sign-off command; only its SIGNOFF PASS is a sign-off),
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with pytest, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and rumur for `make model`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`), integration notes, design review table |
| `rtl/`, `sim/` | RTL, one module per file, and behavioural models of the three SRAM macros |
| `tb/` | the self-checking testbench, twelve runs named in `design.json` |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, placement and later stages, driven by the `Makefile` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | the project's own checks and their planted faults |
| `runs/` | table of runs and a record of each run that decided something |
