# Sanicle-PGE block pge: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR-drop analysis
[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets by interface, functional mode
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_out_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_tile_to_out_cycles"
max = 13

# outline at RTL freeze: 48% starting utilization gives a die of 212.544 x 142.560 um
[[goal]]
figure = "die_area_um2"
max = 30301
