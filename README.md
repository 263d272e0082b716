# Sanicle-PGE

Sanicle-PGE is the pass gather engine of one printhead in a wide-format inkjet printer controller. For every print pass
it reads, from a row-major band in DRAM, the row that each of the head's 64 nozzles covers, turns the rows into columns
through a two-tile SRAM buffer and a register transpose, applies the pass mask and streams two columns of 64 nozzles per
256-bit beat to the head data formatter. One beat comes in from the AXI4 read port and one goes out every cycle at
1.0 GHz, 32 GB/s, which matches one LPDDR5-8000 x32 channel. The block is ASAP7, about 41,000 standard cells and 13 SRAMs,
hardened flat as level `pge`.

![routed pge](runs/full-04/layout.png)

*Routed layout of run full-04: tile banks north and south of the staging in the west half, mask banks in the east
half, the pass-list SRAM in the southeast.*

## Targets and results

Figures name the commit and the run that made them; records are in `runs/`. The design is **not signed off**: the
last complete `make signoff` (full-04, commit 230bb6d) ends in SIGNOFF FAIL with 27 checks passing and one failing,
the RTL check (`rtl`), which is now on the pending list in `signoff/pending`. Every other target of the specification
is met in that run, the clock targets included.

RTL freeze: commit a583c22, with later changes to the staging's column select (ae687ed) for the setup miss of
full-03. The outline is frozen in the locked limits: core 208.224 x 138.240 um, die 212.544 x 142.560 um (30,300 um2).

| target (specification) | measured | commit, run |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 30 ps setup uncertainty, 5% OCV | setup +11.4 ps on the routed layout, every mode and corner | 230bb6d, full-04 |
| hold at FF, 8 ps uncertainty | +5.2 ps | 230bb6d, full-04 |
| port budgets: AXI 400 ps, stream 450 ps, APB 5 ns, from the mean clock arrival | sdc, constrained, exceptions pass; port skew 22.4 ps of 50 at SS | 230bb6d, full-04 |
| modes `func` and `shift` at 100 MHz, full scan, clock gating | both modes timed; 8 chains (7 on `clk`, 1 on `pclk`) flush through the final netlist | 230bb6d, full-04 |
| outline about 3:2, 48% starting utilization, die at most 30,301 um2 | core 208.2 x 138.2 um (1.51:1), 47.8% at floorplan, die 30,300 um2 | 230bb6d, full-04 |
| clock insertion at most 350 ps, every corner | 330.9 ps at SS, 264.6 at TT, 230.4 at FF, both modes (own check, extracted) | 230bb6d, full-04 |
| clock skew at most 80 ps | 76.8 ps at SS, 59.3 at TT, 51.6 at FF, both modes (own check) | 230bb6d, full-04 |
| clock pin slew at TT at most 60 ps (sign-off limit) | 58.2 ps | 230bb6d, full-04 |
| signals on M1 to M7, M8 and M9 for power | routing passes with signals on M2 to M7; DRC 0 markers beyond the stock rules; LVS passes | 230bb6d, full-04 |
| slew and capacitance limits | pass, worst slew 317.9 ps of 320 at SS | 230bb6d, full-04 |
| static IR drop within 2% per rail | 1.10% on VDD, 1.19% on VSS, at the 40 um bump sites | 230bb6d, full-04 |
| SLVT at most 25% of cells | 9.14% | 230bb6d, full-04 |
| spare cells within 2% of cell area in every region | spare check passes, 84 spare flip-flops on ungated leaves and on the chains | 230bb6d, full-04 |
| `bench_out_beats_per_kcycle` at least 990 | 997 | 230bb6d, full-04 |
| `bench_tile_to_out_cycles` at most 13 | 8 | 230bb6d, full-04 |
| about 50,000 cells (estimate) | 41,178 at synthesis, so the planned size is corrected to about 41,000; 47,743 routed | 230bb6d, full-04 |
| coverage 90% of lines and branches | 98.2% and 98.0% | 230bb6d, full-04 |
| mutants: 26 of 30, and 14 of 20 in control | 30 of 30, and 19 of 20 | 230bb6d, full-04 |
| equivalence of the final netlist with its synthesis and with the RTL | equiv passes; **rtl fails**: 168 RTL and 74 netlist registers unpaired | 230bb6d, full-04 |
| power in the workload window | 124.2 mW (90 mW of it in the SRAMs, typical-only models, so an estimate) | 230bb6d, full-04 |

## Status

Closed: the specification (`doc/`), the Murphi models and the Python reference model (both with the A1 rules), the full
RTL, the testbench with twelve runs, constraints for both modes, the flow from synthesis to GDS, and `make signoff`,
which runs the sign-off command and every own check. In full-04 the designed clock trunk meets insertion and skew at
every corner, setup and slew pass after the post-route repair rounds, and 27 sign-off checks pass, among them hold,
clock pin slew, DRC, LVS, routing, equivalence, crossings, gate-level simulation, power and IR drop.

Open:
- The RTL check (`signoff/pending`). Synthesis merged the four copies of the staging's column select (ae687ed) into
  one, since the `keep` attribute on their wires does not stop the merge, and the check then pairs neither those
  registers nor 66 others in modules that full-03 paired, among them `u_seq.queue` and `u_bridge.state`. The final
  netlist equals its synthesis (equiv) and passes every bench run at gate level. The next run takes the copies out of
  the RTL. A `[[retimed]]` entry for the copies was tried on the same database and left 66 and 68 registers unpaired.
- The clock-pin slew at TT (58.2 ps of 60), the skew at SS (76.8 ps of 80) and the worst signal slew (317.9 of 320 ps)
  pass with little margin.
- One mutant survives in control logic (`runs/function-01.rst`); it is implied by the term beside it, so no test can
  reach it.
- The metal-only respin A1 (`runs/a1-01.rst`). Specification, RTL and testbench patches, models and the function
  checks pass (`runs/function-a1.rst`). `make a1` builds A1 on the full-04 database with 5 spare cells for the
  four-credit rule and 16 for the underrun bit, no cell added, moved or resized, and `make a1-signoff` runs the
  sign-off command on `signoff/pge_a1.toml` and the own checks. A1 is not signed off: setup misses by 158.5 ps at SS
  (the gather's first flag now passes two spare gates into the issue decision), 15 pins of spare-cell nets miss the
  slew limit, and the frozen check counts the 50 new M1-M2 vias on the touched pins as M1 changes. These three stand
  in `signoff/pending`. Worse, the workload stalls on the A1 netlist with no burst issued, so the mapping of the
  four-credit rule onto the full-04 netlist is wrong. The spares record (`tests/spares_record.py`) has not run on it.
- Release 1.0 is not declared, since neither revision is signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the RTL (lock, design, bench, coverage, mutants), the flow from synthesis to placement with
its constraint and floorplan checks, the early sign-off run on the placed database, the reference model's tests and the
four-state reset check. Other targets: `make model` (Murphi models of A0 and A1, outside CI), `make a1-sources` (the A1 RTL and testbench, patched into `build/a1`), `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make eco` (post-route repair in two rounds), `make slew` (a last round for nets still over the slew limit), `make final`, `make views`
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
| `eco/` | the metal-only respin A1: RTL and testbench patches, their make rules and design file |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, placement and later stages, driven by the `Makefile` |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | the project's own checks and their planted faults |
| `runs/` | table of runs and a record of each run that decided something |
