# Placement repair and legalization
source flow/setup.tcl
read_design $::env(OUT_DIR)/4_3_scan.odb

set ::pge_scan_free 1
read_sdc constraints/pge_func.sdc
estimate_parasitics -placement

# Slew, capacitance and fanout, then legal rows with both corners loaded
repair_design
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

source flow/repair.tcl
repair_setup

# Legalizing moves cells, so the nets that it stretched are repaired once more
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

source flow/report.tcl
stage_report 4_place
write_db $::env(OUT_DIR)/4_place.odb
