# Post-route repair on extracted parasitics, then only the changed nets are routed again
#
# The routed database's parasitics come from flow/extract.tcl, extracted as sign-off extracts them,
# so the last slew, setup and hold misses are seen at their true size. Repair then adds or resizes cells,
# the cells that were there stay where they are, and the nets whose pins changed lose their wires
# and are routed again.
source flow/setup.tcl
source flow/repair.tcl
source flow/report.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_design $::env(OUT_DIR)/$input.odb

set ::clock_tree_built 1
set ::pge_scan_free 1
read_sdc constraints/pge_func.sdc
set_routing_layers -signal M2-M7 -clock M6-M7
set reports $::env(REPORT_DIR)
set out $::env(OUT_DIR)
set block [ord::get_db_block]

# Nets that repair changes lose their extracted parasitics and are estimated again. The estimate
# is set to placement first, since without one they fall back to wire-load models with no wire,
# which let the first repair of route-02 report +0.1 ps where extraction then read -43 ps.
# Those nets come back from the router where they were, but the placement estimate has no vias and
# takes average wire values: on the nets that the first round of route-03 touched, extraction read
# 1.28 times the estimate's capacitance and 1.19 times its resistance, and the round's estimate was
# 34 ps optimistic on its worst paths. flow/setup.tcl scales the signal wire estimate to that.
estimate_parasitics -placement
read_spef $out/$input.spef

# A layout that needs no repair is passed on as it is
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $setup $hold $slew_misses $cap_misses]
if {$setup >= 0 && $hold >= 0 && $slew_misses == 0 && $cap_misses == 0} {
  set summary [open $reports/${output}_summary.txt w]
  puts $summary "no repair needed: the extracted layout meets setup, hold, slew and capacitance"
  close $summary
  write_db $out/$output.odb
  exit
}

# What each cell is and where it stands, and what each net connects, before repair
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { set _ "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# Slew and capacitance first, then setup if a miss remains, then hold at the fast corner with a
# margin, with the kit's hold cells, as in the tree stage
repair_design
# Setup with a margin for what the estimate of the changed nets misses, RVT first as in repair_setup. Buffers are not
# removed, since under the incremental global route the first setup pass of run full-09 stopped on GRT-0703 (no route
# segment reaches the pin position) a few moves after it had removed two, and without removal the passes ran through.
set margin $::env(ECO_SETUP_MARGIN)
set_dont_use {*_L *_SL}
foreach flavour {{} *_L *_SL} {
  if {[sta::worst_slack -max] >= $margin} break
  if {$flavour ne ""} {
    unset_dont_use $flavour
  }
  repair_timing -setup -setup_margin $margin -repair_tns 100 -max_passes 200 -skip_buffer_removal
}
set_dont_use {*_L *_SL}
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10 -repair_tns 100

# Only new and resized cells move when the rows are made legal again
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets whose pins changed, or whose cells were added, resized or moved, are routed again
set changed {}
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before $name]} {
    if {[dict get $cells_before $name] eq $now} continue
    incr touched
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "eco: $added cells added, $touched cells moved or resized, $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
set drc_report $reports/${output}_route_drc.rpt
source flow/route_changed.tcl

set summary [open $reports/${output}_summary.txt w]
puts $summary "cells added                                  $added"
puts $summary "cells moved or resized                       $touched"
puts $summary "nets routed again                            $rerouted"
puts $summary "router DRC markers after the last iteration  $markers"
close $summary

write_db $out/$output.odb
