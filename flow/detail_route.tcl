# Detailed route
source flow/setup.tcl
read_design $::env(OUT_DIR)/6_1_groute.odb

set_routing_layers -signal M2-M7 -clock M6-M7
set reports $::env(REPORT_DIR)
detailed_route -output_drc $reports/6_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1

write_db $::env(OUT_DIR)/6_2_droute.odb

set markers 0
if {[file exists $reports/6_2_route_drc.rpt]} {
  set channel [open $reports/6_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set summary [open $reports/6_2_droute_summary.txt w]
puts $summary "router DRC markers after the last iteration  $markers"
close $summary
