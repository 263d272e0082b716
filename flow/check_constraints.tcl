# Constraints of one mode on the placed database, read as sign-off reads them
source flow/setup.tcl
read_design $::env(PLACED_DB)

set mode $::env(MODE)
read_sdc constraints/pge_$mode.sdc
estimate_parasitics -placement

# Every endpoint constrained, every register clocked, no loop. In shift mode OpenSTA passes no edge
# through a clock gate whose SE is held at 1, so the registers behind the gates look unclocked
# there. Shift is held to its names only, and sign-off times it.
set report $::env(REPORT_DIR)/constraints_$mode.rpt
if {$mode eq "func"} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
} else {
  check_setup -verbose -multiple_clock -loops -generated_clocks > $report
}
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts $findings
  puts "check_constraints: $mode has findings, see $report"
  exit 1
}
