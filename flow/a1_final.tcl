# A1 final database, netlist and DEF, and its extracted timing. A0's filler cells stay where they
# are, since no cell moved.
source flow/setup.tcl
source flow/report.tcl
set out $::env(OUT_DIR)
read_design $out/6_a1_eco.odb

set ::clock_tree_built 1
read_sdc constraints/pge_func.sdc
check_placement -verbose

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [get_lib_cells {FILLER* TAPCELL*}] $out/6_final.v

# Timing on extracted parasitics, one rule set for both corners, as sign-off extracts them
extract_spef $out/6_final.spef
stage_report 6_final
