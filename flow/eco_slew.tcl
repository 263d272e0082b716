# Post-route slew round: the repair of eco.tcl, with nets still over the slew limit split by hand
#
# repair_design finds a slew miss on the extracted layout but plans its buffers on its own wire
# estimate, which can read half the routed slew of a long net: 150 ps for the far end of scan_en
# where extraction read 351 (full-03), and no miss on a select net of 63 loads over 49 um where
# extraction read 340 (full-04). It then adds nothing. In this round each net that is still over the
# limit after repair_design has its loads split, by place, into groups under buffers of their own.
set split_group 16
set split_buffer BUFx4_ASAP7_75t_R

proc split_slow_nets {group buffer} {
  tee -variable violators {report_check_types -max_slew -violators}
  set block [ord::get_db_block]
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $violators] {
    set net [get_nets -of_objects [sta::find_pin $pin]]
    if {[llength $net]} {
      dict set nets [get_full_name $net] 1
    }
  }
  set split 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list [$box xMin] [$box yMin] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $loads] <= $group} {
      puts "eco: $name has [llength $loads] loads and is left to repair_design"
      continue
    }

    # Groups by place: the loads in order across the die, cut into chunks
    set loads [lsort -integer -index 0 $loads]
    set count [expr {int(ceil([llength $loads] / double($group)))}]
    for {set index 0} {$index < $count} {incr index} {
      set members [lrange $loads [expr {$index * $group}] [expr {($index + 1) * $group - 1}]]
      set x 0
      set y 0
      set pins {}
      foreach load $members {
        incr x [lindex $load 0]
        incr y [lindex $load 1]
        lappend pins [sta::find_pin [lindex $load 2]]
      }
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [expr {$x / [llength $members] / double($dbu)}] [expr {$y / [llength $members] / double($dbu)}]] \
        -buffer_name slew_split_${split}_$index -net_name slew_split_${split}_$index
    }
    puts "eco: $name split into $count groups of at most $group loads"
    incr split
  }
  return $split
}

rename repair_design repair_design_estimated
proc repair_design {args} {
  repair_design_estimated {*}$args
  split_slow_nets $::split_group $::split_buffer
}

source flow/eco.tcl
