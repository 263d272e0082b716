# Router markers left by a repair round, cleared in a session of their own
#
# Every net that a marker names loses its wires and is routed again. Passes like this in the round's own
# session came back to the same markers (459 after the first round of run full-10), where one pass from
# the written database cleared them.
set reports $::env(REPORT_DIR)
set stage $::env(STAGE)
set drc_report $reports/${stage}_route_drc.rpt
if {![file exists $drc_report]} {
  exit
}
set channel [open $drc_report]
set text [read $channel]
close $channel
set markers_before [regexp -all -line {^\s*violation type} $text]
if {$markers_before == 0} {
  exit
}

source flow/setup.tcl
read_design $::env(OUT_DIR)/$stage.odb
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

set rerouted 0
foreach entry [lsort -unique [regexp -all -inline {net:\S+} $text]] {
  set name [string range $entry 4 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco markers: $markers_before markers, $rerouted of their nets routed again"
source flow/route_changed.tcl

set summary [open $reports/${stage}_summary.txt a]
puts $summary "marker pass: nets routed again                $rerouted"
puts $summary "router DRC markers after the marker pass      $markers"
close $summary

write_db $::env(OUT_DIR)/$stage.odb
