# Sanicle-PGE A0, level pge
include = ["signoff/pge.limits.toml", "signoff/pge.power.toml"]
design = "$design_file"
patience = 4

# the bench's design file; the seed soak gives its own with -D design_file=...
[vars]
design_file = "design.json"

[files]
synth = "build/pge/1_synth.v"
odb = "build/pge/6_final.odb"
gds = "build/pge/6_final.gds"

# activity from the workload run, between its first and last output beat
[power]
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# the committed feed points are the flow's
[[rebuilt]]
committed = "signoff/pge.power.toml"
built = "build/pge/pge.power.toml"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pge_shift.sdc"]

# macros, with our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before placement and stitched into chains after it"
# ports that the locked limits leave open: drivers of clocks and resets, and shift-mode budgets
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into the reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg"]
reason = "the APB request is a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge_reg", "u_bridge.core_ready_reg", "u_bridge.interrupt_reg"]
reason = "acknowledge, core reset state and interrupt are levels held for several pclk cycles"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address[*]_reg", "u_apb.request_data[*]_reg", "u_apb.request_write_reg"]
reason = "held from before the request rises until the acknowledge returns; the core samples them after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.acknowledge_data[*]_reg", "u_bridge.acknowledge_error_reg"]
reason = "held while the acknowledge is high; the APB side samples them after its acknowledge synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, static in every mode: low in func, high through a whole shift"

# netlist structure
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]"]
reason = "every burst is 128-byte aligned, so the low address bits are zero; the port stays 40 bits wide for the interconnect"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are whole 32-bit words, so the byte offset is ignored"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
