# Clock balance on the extracted layout
#
# The tree stage balances its taps by depth on placement estimates, and gives a tap whose tree is a
# level shallower a buffer ahead of its root. On extraction the taps with such a buffer can come out
# latest: in run full-05 they are the far ends of the spine (tap 7 at the end of a 140 um branch),
# and tap 7's sinks arrived 301.7 to 343.3 ps at SS against 244.0 ps for the earliest sink of the
# tree, 99.3 ps of skew against the limit of 80. Here a tap whose latest sink comes more than
# CLOCK_SKEW_GOAL after the earliest sink of the tree loses the buffers ahead of its root, which is
# joined to the spine again. Only the spine and the removed buffers' nets change; they are routed
# again, and the repair round after this one takes hold and setup on the new extraction.
source flow/setup.tcl
source flow/report.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set goal $::env(CLOCK_SKEW_GOAL)
set out $::env(OUT_DIR)
set reports $::env(REPORT_DIR)
read_design $out/$input.odb
set ::clock_tree_built 1
set ::pge_scan_free 1
read_sdc constraints/pge_func.sdc
set_routing_layers -signal M2-M7 -clock M6-M7
read_spef $out/$input.spef
set block [ord::get_db_block]

source flow/clock_walk.tcl

# Each tap's root and the buffers ahead of it, from the spine down
set spine [$block findNet clk_spine]
set taps [dict create]
foreach iterm [$spine getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {![regexp {^(?:clkbuf_0_)?(clk_tap_\d+)(?:_ahead_\d+_buffer)?$} [$inst getName] -> tap]} continue
  set ahead {}
  set root $inst
  while {[string match *_ahead_*_buffer [$root getName]]} {
    lappend ahead $root
    set next [[$root findITerm Y] getNet]
    set root ""
    foreach load [$next getITerms] {
      if {[$load isInputSignal]} {
        set root [$load getInst]
      }
    }
  }
  set late -1e9
  set early 1e9
  foreach pin [dict get [clock_walk [[$root findITerm Y] getNet]] sinks] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set late [expr {max($late, $arrival)}]
    set early [expr {min($early, $arrival)}]
  }
  dict set taps $tap [list $root $ahead $early $late]
}
set earliest 1e9
dict for {tap entry} $taps {
  set earliest [expr {min($earliest, [lindex $entry 2])}]
}

set summary [open $reports/${output}_summary.txt w]
puts $summary [format "earliest sink of the tree at SS: %.1f ps; goal: latest sink within %g ps of it" $earliest $goal]
puts $summary [format "%-10s %8s %12s %12s  %s" tap "ahead" "earliest ps" "latest ps" action]

global_route -start_incremental
set changed {}
dict for {tap entry} $taps {
  lassign $entry root ahead early late
  set action "kept"
  if {[llength $ahead] && $late - $earliest > $goal} {
    set action "buffers ahead removed"
    $spine setDoNotTouch 0
    set iterm [$root findITerm A]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $spine
    foreach inst $ahead {
      set nets [lmap pin [$inst getITerms] { $pin getNet }]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ne "clk_spine"
            && [llength [$net getITerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    $spine setDoNotTouch 1
    lappend changed $tap
  }
  puts $summary [format "%-10s %8d %12.1f %12.1f  %s" $tap [llength $ahead] $early $late $action]
}
close $summary
puts "eco_clock: [llength $changed] taps joined to the spine: $changed"

if {[llength $changed]} {
  if {[$spine getWire] ne "NULL"} {
    odb::dbWire_destroy [$spine getWire]
  }
  global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
  detailed_route -output_drc $reports/${output}_route_drc.rpt -drc_report_iter_step 5 -verbose 1
} else {
  global_route -end_incremental
}
write_db $out/$output.odb
