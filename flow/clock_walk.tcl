# The clock network below a net, walked through tree buffers, inverters and clock gates (a gate's CLK
# to its GCLK). Returns a dict: sinks, the input pins where the walk ends (register and macro clock
# pins, and any other load), and network, every pin that the walk passes (the inputs and outputs of
# the buffers, inverters and gates, and the sinks). Used by the clock report and the clock balance
# stage; the own check tests/clock_check.tcl keeps a walk of its own.
proc clock_walk {net} {
  set sinks {}
  set network {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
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
        lappend sinks $pin
        continue
      }
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
        lappend network "[$inst getName]/$output"
      }
    }
  }
  return [dict create sinks $sinks network $network]
}
