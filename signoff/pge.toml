# Sanicle-PGE A0, level pge
include = "signoff/pge.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pge/1_synth.v"
odb = "build/pge/6_final.odb"
gds = "build/pge/6_final.gds"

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
