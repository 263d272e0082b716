# Fill, final database, netlist and DEF
source flow/setup.tcl
source flow/report.tcl
read_design $::env(OUT_DIR)/6_3_clock.odb

set ::clock_tree_built 1
read_sdc constraints/pge_func.sdc

# Filler cells in every gap of the rows, in each flavour, since a gap beside an LVT or SLVT cell
# takes that cell's implant. Decap cells are left out, since the wires are already drawn and a
# decap's M1 can break their spacing.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

set out $::env(OUT_DIR)
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [get_lib_cells {FILLER* TAPCELL*}] $out/6_final.v

# Timing on extracted parasitics, one rule set for both corners, as sign-off extracts them
extract_spef $out/6_final.spef
stage_report 6_final
