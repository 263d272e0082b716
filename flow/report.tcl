# Figures and timing reports of a stage, at the slow corner for setup and the fast one for hold
proc stage_report {stage} {
  set reports $::env(REPORT_DIR)
  report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock_expanded > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set macro_area 0.0
  dict set flavours R 0
  dict set flavours L 0
  dict set flavours SL 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $inst_area}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + $inst_area}]
    if {[regexp {_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set summary [open $reports/${stage}_summary.txt w]
  puts $summary [format "standard cells                 %9d" $cells]
  puts $summary [format "standard-cell area um2         %9.1f" $area]
  puts $summary [format "utilization outside SRAMs %%    %9.1f" [expr {100.0 * $area / ($core_area - $macro_area)}]]
  foreach flavour {R L SL} {
    puts $summary [format "%-4s cells %%                   %9.1f" $flavour [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
  }
  puts $summary [format "setup WNS ps, slow             %9.1f" [sta::worst_slack -max]]
  puts $summary [format "setup TNS ps, slow             %9.1f" [sta::total_negative_slack -max]]
  puts $summary [format "hold WNS ps, fast              %9.1f" [sta::worst_slack -min]]
  puts $summary [format "hold TNS ps, fast              %9.1f" [sta::total_negative_slack -min]]
  close $summary
  puts [exec cat $reports/${stage}_summary.txt]
}
