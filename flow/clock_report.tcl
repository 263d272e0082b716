# Insertion delay, skew and clock pin slew of one database at one corner
source flow/setup.tcl
set stage $::env(STAGE)
set corner $::env(CORNERS)
read_design $::env(OUT_DIR)/$stage.odb

set ::clock_tree_built 1
read_sdc constraints/pge_func.sdc
if {[string match 6_* $stage]} {
  extract_spef $::env(OUT_DIR)/${stage}_clock_$corner.spef
} else {
  estimate_parasitics -placement
}

# The clock network, walked from the ports through tree buffers, inverters and clock gates
source flow/clock_walk.tcl
set block [ord::get_db_block]
set sinks {}
set network {}
foreach root {clk pclk} {
  set walk [clock_walk [$block findNet $root]]
  dict set sinks $root [dict get $walk sinks]
  lappend network {*}[dict get $walk network]
  foreach pin [dict get $walk sinks] {
    if {[string match *u_staging.* $pin]} {
      dict lappend sinks staging $pin
    }
  }
}

set report [open $::env(REPORT_DIR)/${stage}_clock_$corner.txt w]
puts $report [format "%-6s %6s %12s %12s %10s" clock sinks "latest ps" "earliest ps" "skew ps"]
# The staging registers, behind their nozzle-row gates, as a group of their own
foreach root {clk pclk staging} {
  set late -1e9
  set early 1e9
  foreach pin [dict get $sinks $root] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set late [expr {max($late, $arrival)}]
    set early [expr {min($early, $arrival)}]
  }
  puts $report [format "%-6s %6d %12.1f %12.1f %10.1f" $root [llength [dict get $sinks $root]] $late $early [expr {$late - $early}]]
}

# Slew at every pin of the tree: buffers, gates and register clock pins
set worst 0.0
set worst_pin ""
set over 0
foreach pin $network {
  set slew [get_property [get_pins $pin] slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin
  }
  if {$slew > 60.0} {
    incr over
  }
}
puts $report [format "clock network pins %d, worst slew %.1f ps at %s, %d pins over 60 ps" [llength $network] $worst $worst_pin $over]
close $report
puts [exec cat $::env(REPORT_DIR)/${stage}_clock_$corner.txt]
