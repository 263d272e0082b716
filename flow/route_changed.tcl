# Detailed route of the nets that have lost their wires, for the repair rounds. The router can stop on
# a pin that finds no access point beside the old wires (DRT-1231), on a net that repair never touched.
# That net loses its wires too and the router starts again. Reads block, drc_report and rerouted, and
# sets markers.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 \
      -verbose 1]
  } error]
  if {!$failed} break
  if {$attempt > 10 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error $error
  }
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "eco: $pin_name has no access point; net [$net getName] is routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}

set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
