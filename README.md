# Sanicle-PGE

Sanicle-PGE is the pass gather engine of one printhead in a wide-format inkjet printer controller. For every print pass
it reads, from a row-major band in DRAM, the row that each of the head's 64 nozzles covers, turns the rows into columns
through a two-tile SRAM buffer and a register transpose, applies the pass mask and streams two columns of 64 nozzles per
256-bit beat to the head data formatter. One beat comes in from the AXI4 read port and one goes out every cycle at
1.0 GHz, 32 GB/s, which matches one LPDDR5-8000 x32 channel. The block is ASAP7, about 41,000 standard cells and 13 SRAMs,
hardened flat as level `pge`.

![routed pge](runs/route-02/layout.png)

*Routed layout of run route-02: tile banks north and south of the staging in the west half, mask banks in the east
half, the pass-list SRAM in the southeast.*

## Targets and results

Figures name the commit and the run that made them; records are in `runs/`. The design is **not signed off**: the
last complete `signoff run` (full-03) ends in SIGNOFF OPEN: every check that fails is on the pending list in
`signoff/pending`, with its figure.

RTL freeze: commit a583c22. The 48% rule on the frozen design gives a core of 208.224 x 138.240 um and a die of
212.544 x 142.560 um (30,300 um2), for the outline to join the limits. Later RTL changes need a reason from a report, a
review or a failing test.

| target (specification) | measured | commit, run |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | setup -18.6 ps on the routed layout (11 endpoints, the staging's column select), after two post-route repair rounds; -43.0 ps after one | 5e81f65, full-03; full-02 |
| hold at FF, 8 ps uncertainty | +6.4 ps | 5e81f65, full-03 |
| port budgets: AXI 400 ps, stream 450 ps, APB 5 ns, from the mean clock arrival | sdc, constrained, exceptions and port skew (45.5 ps of 50) pass | 5e81f65, full-03 |
| modes `func` and `shift` at 100 MHz, full scan, clock gating | both modes timed; 8 chains (7 on `clk`, 1 on `pclk`) flush through the final netlist; 2,500 clock gates | 5e81f65, full-03 |
| outline about 3:2, 48% starting utilization | core 208.2 x 138.2 um (1.51:1), 47.8% at floorplan | 5e81f65, full-03 |
| clock insertion at most 350 ps, every corner | 405.6 ps at SS, 319.5 at TT, 276.0 at FF (own check, sign-off's SPEF) | 5e81f65, full-03 |
| clock skew at most 80 ps | 108.9 ps at SS, 88.5 at TT, 80.7 at FF (own check) | 5e81f65, full-03 |
| clock pin slew at TT at most 60 ps (sign-off limit) | 57.1 ps | 5e81f65, full-03 |
| signals on M1 to M7, M8 and M9 for power | routing passes with signals on M2 to M7; DRC 0 markers beyond the stock rules; LVS passes | 5e81f65, full-03 |
| slew and capacitance limits | capacitance passes; 35 slew misses at SS on staging clock-gate SE pins (351 ps against 320) | 5e81f65, full-03 |
| static IR drop within 2% per rail | 1.22% at the 40 um bump sites | 5e81f65, full-03 |
| SLVT at most 25% of cells | 8.53% | 5e81f65, full-03 |
| spare cells within 2% of cell area in every region | spare check passes, 84 spare flip-flops on ungated leaves and on the chains | 5e81f65, full-03 |
| `bench_out_beats_per_kcycle` at least 990 | 997 | 5e81f65, full-03 |
| `bench_tile_to_out_cycles` at most 13 | 8 | 5e81f65, full-03 |
| about 50,000 cells (estimate) | 41,141 at synthesis, so the planned size is corrected to about 41,000; 47,832 routed | 5e81f65, full-03 |
| coverage 90% of lines and branches | 98.2% and 98.0% | 5e81f65, full-03 |
| mutants: 26 of 30, and 14 of 20 in control | 30 of 30, and 19 of 20 | 5e81f65, full-03 |
| power in the workload window | 123.4 mW (90 mW of it in the SRAMs) | 5e81f65, full-03 |

## Status

Closed: the specification (`doc/`), the two Murphi models and the Python reference model, the full RTL (frozen at
a583c22), the testbench with twelve runs, mutants and coverage in CI, constraints for both modes, the flow from
synthesis to GDS with post-route repair, the hand-off views (`make views`), and `make signoff`, which runs the
sign-off command and every own check. In full-03, 27 checks pass, among them hold, clock pin slew, DRC, LVS,
routing, equivalence, crossings, gate-level simulation, power and IR drop.

Open (each in `signoff/pending`):
- Setup at SS, -18.6 ps, on paths from the drain beat counter through the staging's 31-way column select. Each
  post-route repair round reads 20 to 30 ps better on its own estimate than the next extraction does
  (`runs/route-03.rst`); registering the decoded column select a cycle earlier would take the fan-out off these
  paths, an RTL change after freeze that this miss would justify.
- 35 slew misses on staging clock-gate SE pins, the far ends of the `scan_en` tree, which the repair session's
  `repair_design` does not count as misses.
- Clock insertion (405.6 ps at SS against 350) and skew (108.9 ps against 80), measured by the own clock check. The
  port sits at the northwest corner and the tree's root at the core's centre, 129 ps apart at SS; the latest registers
  stand in the southeast. Three kinds of attempt are recorded in `runs/route-02.rst`: the stock builder (full-01), the
  builder on the port nets with every gate split to a local group (full-02), and builder settings and a trunk to three
  taps at the tree stage (estimates). The plan's M6/M7 trunk is not built.
- One mutant survives in control logic (`runs/function-01.rst`); it is implied by the term beside it, so no test can
  reach it.
- The metal-only respin (A1) is not started.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the RTL (lock, design, bench, coverage, mutants), the flow from synthesis to placement with
its constraint and floorplan checks, the early sign-off run on the placed database, the reference model's tests and the
four-state reset check. Other targets: `make model` (Murphi models, outside CI), `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make eco` (post-route repair in two rounds), `make final`, `make views`
(GDS, LEF, a Liberty model per corner, netlist, SPEF and SDC in `build/pge/views`), and `make signoff`, which builds to
GDS and runs the whole sign-off command and the own checks (hours, outside CI; `RECORD=--record` writes
`runs/signoff.csv`). Results go to `build/`, which is not committed.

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
