# Detailed route
source flow/setup.tcl
read_design $::env(OUT_DIR)/6_1_groute.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(REPORT_DIR)
detailed_route -output_drc $reports/6_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -drc_report_iter_step 5 -verbose 1

write_db $::env(OUT_DIR)/6_2_droute.odb
