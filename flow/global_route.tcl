# Global route, repair on its parasitics, antennas
source flow/setup.tcl
source flow/repair.tcl
source flow/report.tcl
read_design $::env(OUT_DIR)/5_cts.odb

# scan_en is left free, so that repair buffers its net and the shift paths get hold repair
set ::clock_tree_built 1
set ::pge_scan_free 1
read_sdc constraints/pge_func.sdc

# Signals on M2 to M7, the clock on M6 and M7. Over the SRAMs, which block M1 to M4, M6 is the only
# east-west layer, and the mask banks' read data and the staging's column cross all four of them
# there. M6 and M7 are derated less than the layers below, which carry the cells' pin access: with
# every layer at 0.25, routes over the mask banks detoured up to four times their length and the
# first round read -352 ps (full-09), with M6 and M7 at 0.10 it read +20.9 ps on the same database.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M6-M7 $::env(UPPER_ROUTE_ADJUSTMENT)
set reports $::env(REPORT_DIR)
# A few overflowing edges are left to the detailed router rather than stopping the run
global_route -congestion_iterations 30 -congestion_report_file $reports/6_1_congestion.rpt -verbose \
  -allow_congestion

# Repair on routed estimates, then the whole design is routed again. A round's own moves and
# reroutes change the estimates (route-01 came back from a round at +0.4 ps setup and +0.1 ps hold
# to -78.8 ps and -27.6 ps), so rounds repeat until the rerouted design needs none. The hold margin
# covers what this estimate still misses against the extracted layout. The reroute is a full one:
# the incremental router stopped on GRT-0228 (an edge's usage wrapped to 65535) in run full-04,
# and a full global route takes about a minute here.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "global route round %d: setup %.1f ps, hold %.1f ps" $round $setup $hold]
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -format full_clock_expanded
  if {$setup >= 0 && $hold >= $::env(ROUTE_HOLD_MARGIN) && $round > 1} break
  repair_design
  repair_setup
  set_dont_use {*_L *_SL}
  unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent 40 -repair_tns 100
  detailed_placement
  check_placement -verbose
  global_route -congestion_iterations 30 -congestion_report_file $reports/6_1_congestion_repair.rpt -allow_congestion
}

# Antennas after global route. The kit's LEF may state no rules, which leaves nothing to repair.
set antenna_nets [check_antennas -report_file $reports/6_1_antennas.rpt]
puts "nets over the antenna ratio: $antenna_nets"
if {[string is integer -strict $antenna_nets] && $antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_antennas -report_file $reports/6_1_antennas.rpt
}
global_connect
estimate_parasitics -global_routing
stage_report 6_1_groute
write_db $::env(OUT_DIR)/6_1_groute.odb
