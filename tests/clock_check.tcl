# Insertion delay, skew and slew of the built clock tree, one mode and one corner a session
set mode $::env(MODE)
set corner $::env(CORNER)
set latency_limit [expr {[info exists ::env(LATENCY_LIMIT)] ? $::env(LATENCY_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/pge_$mode.sdc"}]
set failures {}
foreach file [list $::env(DB) $sdc] {
  if {![file isfile $file]} {
    puts "FAIL $mode $corner: no file $file"
    exit 1
  }
}

set ::env(CORNERS) $corner
source flow/setup.tcl
read_design $::env(DB)

# A clock-path slew limit in the SDC is kept, so that every tree pin can be held to it
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated
# register of the shift mode without an arrival. The enable is freed here, since the open gate
# then times its CLK to GCLK arc as it runs in shift.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# The tree, walked from each clock port through buffers, inverters and clock gates
set block [ord::get_db_block]
set sinks {}
set network {}
set unbuffered {}
foreach root {clk pclk} {
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend network $pin
      set output ""
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output Y
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output GCLK
      }
      if {$output eq ""} {
        dict lappend sinks $root $pin
        if {[$net getName] eq $root} {
          lappend unbuffered $pin
        }
        continue
      }
      lappend network "[$inst getName]/$output"
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
}
if {![dict exists $sinks clk] || [llength $unbuffered]} {
  puts "FAIL $mode $corner: no built clock tree in $::env(DB), [llength $unbuffered] sinks on a clock port's net"
  exit 1
}

# Parasitics: a given SPEF, extraction on a routed database, or the global route or placement estimate
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  set spef [string map [list "{corner}" $corner "{kit_corner}" $kit_corner] $::env(SPEF)]
  if {![file isfile $spef]} {
    puts "FAIL $mode $corner: no file $spef"
    exit 1
  }
  read_spef $spef
  set parasitics $spef
} elseif {[[$block findNet clk] getWire] ne "NULL"} {
  extract_spef $::env(DB).spef
  set parasitics extracted
} elseif {[llength [[$block findNet clk] getGuides]]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Insertion delay and skew over every register and SRAM clock pin, at the late arrival
puts "clock check $mode $corner on $::env(DB), parasitics: $parasitics"
puts [format "%-5s %-8s %-5s %6s %12s %12s %9s" mode corner clock sinks "latest ps" "earliest ps" "skew ps"]
foreach root {clk pclk} {
  set late -1e9
  set early 1e9
  set unclocked {}
  foreach pin [dict get $sinks $root] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked $pin
      continue
    }
    set late [expr {max($late, $arrival)}]
    set early [expr {min($early, $arrival)}]
  }
  if {[llength $unclocked]} {
    lappend failures "$root reaches [llength $unclocked] sinks without an arrival, such as [lindex $unclocked 0]"
    continue
  }
  set skew [expr {$late - $early}]
  puts [format "%-5s %-8s %-5s %6d %12.1f %12.1f %9.1f" $mode $corner $root [llength [dict get $sinks $root]] $late $early $skew]
  if {$root eq "clk" && $late > $latency_limit} {
    lappend failures [format "clk insertion delay %.1f ps is over %g ps" $late $latency_limit]
  }
  if {$root eq "clk" && $skew > $skew_limit} {
    lappend failures [format "clk skew %.1f ps is over %g ps" $skew $skew_limit]
  }
}

# Slew at every pin of the tree, held to the SDC's clock-path limit where it sets one
set worst 0.0
set worst_pin ""
set over {}
set slew_limit [expr {[llength $clock_slew_limits] ? [tcl::mathfunc::min {*}$clock_slew_limits] : ""}]
foreach pin $network {
  set slew [get_property [get_pins $pin] slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    lappend over $pin
  }
}
set limit_text [expr {$slew_limit eq "" ? "no clock-path limit in the SDC" : "limit $slew_limit ps"}]
puts [format "clock tree pins %d, worst slew %.1f ps at %s, %s" [llength $network] $worst $worst_pin $limit_text]
if {[llength $over]} {
  lappend failures "[llength $over] clock tree pins over the clock-path slew limit of $slew_limit ps, such as [lindex $over 0]"
}

foreach message $failures {
  puts "FAIL $mode $corner: $message"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS $mode $corner"
