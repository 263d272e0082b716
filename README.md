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

Figures name the commit and the run that made them; records are in `runs/`. The design is **not signed off**: it has been
placed but not yet routed, and no complete `signoff run` exists.

| target (specification) | measured | commit, run |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | setup WNS +1.0 ps after placement, ideal clock | 9d2b31b, place-01 |
| hold at FF, 8 ps uncertainty | -3.6 ps after placement, ideal clock; hold is repaired after the tree | 9d2b31b, place-01 |
| port budgets: AXI 400 ps, stream 450 ps, APB 5 ns, from the mean clock arrival | constraints pass the early sign-off run (sdc, constrained, exceptions) | f1505b3, place-01 |
| modes `func` and `shift` at 100 MHz, full scan, clock gating | 8 chains (7 on `clk`, 1 on `pclk`), 8,974 scan flip-flops; 299 clock gates | 9d2b31b, place-01 |
| outline about 3:2, 48% starting utilization | core 207.8 x 138.2 um (1.50:1), 47.9% | 9d2b31b, place-01 |
| clock insertion at most 350 ps, skew at most 80 ps | not measured yet (no clock tree in a committed run) | |
| signals on M1 to M7, M8 and M9 for power | signal layers M2 to M7 set in the flow; not routed yet | 9d2b31b, place-01 |
| static IR drop within 2% per rail | not run | |
| SLVT at most 25% of cells | 0% | 9d2b31b, place-01 |
| spare cells within 2% of cell area in every region | 0.56% to 1.19% by region (flow report; own check not written yet) | 9d2b31b, place-01 |
| `bench_out_beats_per_kcycle` at least 990 | 997 | 16ab4b5, function-01 |
| `bench_tile_to_out_cycles` at most 13 | 8 | 16ab4b5, function-01 |
| about 50,000 cells (estimate) | 40,450 at synthesis, so the planned size is corrected to about 41,000; 41,282 placed | 9d2b31b, place-01 |
| coverage 90% of lines and branches | 98.2% and 98.0% | 16ab4b5, function-01 |
| mutants: 26 of 30, and 14 of 20 in control | 30 of 30, and 19 of 20 | 16ab4b5, function-01 |

## Status

Closed: the specification (`doc/`), the two Murphi models and the Python reference model, the full RTL, the
testbench with twelve runs, mutants and coverage in CI, constraints for both modes, and the flow through placement on the
designed floorplan, with timing met at SS after placement.

Open:
- Clock tree, routing, GDS, hand-off views and a complete `signoff run` in both modes. The flow has stages for them, but
  no committed run has reached them.
- The project's own scripts for insertion and skew, clock slew, SLVT share, spare cells and the scan flush simulation.
  The four-state reset check (`tests/four_state/`) and the floorplan check (`tests/floorplan_check.py`) exist and run in
  CI.
- IR drop with the feed points at the 40 um bump sites; the flow writes the points, and they are not yet given to the
  sign-off configuration.
- One mutant survives in control logic (`runs/function-01.rst`); it is implied by the term beside it and no test can
  reach it.
- The metal-only respin (A1) is not started.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the RTL (lock, design, bench, coverage, mutants), the flow from synthesis to placement with
its constraint and floorplan checks, the early sign-off run on the placed database, the reference model's tests and the
four-state reset check. Other targets: `make model` (Murphi models, outside CI), `make synth`, `make floorplan`,
`make place` and the later stages. Results go to `build/`, which is not committed.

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
