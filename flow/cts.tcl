# Clock tree and repair on propagated clocks
source flow/setup.tcl
source flow/repair.tcl
source flow/report.tcl
read_design $::env(OUT_DIR)/5_0_gates.odb

set ::pge_scan_free 1
read_sdc constraints/pge_func.sdc
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# The split clock gates stand where their registers are, and get legal sites here
detailed_placement

# SRAM clock pins leave the net before the tree is built and join the register tree after it.
# The builder would otherwise give them a macro tree of their own, clocked well ahead of their
# flip-flops, and hold repair would pay for the difference at every SRAM input.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# Clock trunk
# A driver at the clk port feeds a centre buffer over the trunk, and the centre buffer feeds one tap
# in each sink cluster. The clusters come from k-means over the sinks' places, so that the taps
# stand at their sinks' centres and the builder works only below them, on short local trees. The
# centre buffer stands at the middle of the taps' box, which makes its longest branch the shortest.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clk_net [$block findNet clk]
set sinks {}
foreach iterm [$clk_net getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Starting centres: the sinks in CLOCK_TAPS bands by x, each band's mean
set tap_count $::env(CLOCK_TAPS)
set sorted [lsort -integer -index 1 $sinks]
set band [expr {int(ceil([llength $sorted] / double($tap_count)))}]
set centres {}
for {set index 0} {$index < $tap_count} {incr index} {
  set x 0.0
  set y 0.0
  set members [lrange $sorted [expr {$index * $band}] [expr {($index + 1) * $band - 1}]]
  foreach sink $members {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# Lloyd iterations on Manhattan distance to the means
for {set iteration 0} {$iteration < 30} {incr iteration} {
  set groups [lrepeat $tap_count {}]
  foreach sink $sinks {
    set best 0
    set distance 1e18
    for {set index 0} {$index < $tap_count} {incr index} {
      lassign [lindex $centres $index] x y
      set d [expr {abs($x - [lindex $sink 1]) + abs($y - [lindex $sink 2])}]
      if {$d < $distance} {
        set distance $d
        set best $index
      }
    }
    lset groups $best [concat [lindex $groups $best] [list $sink]]
  }
  set moved 0.0
  for {set index 0} {$index < $tap_count} {incr index} {
    set members [lindex $groups $index]
    if {![llength $members]} continue
    set x 0.0
    set y 0.0
    foreach sink $members {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set centre [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    set moved [expr {max($moved, abs([lindex $centre 0] - [lindex $centres $index 0]) + abs([lindex $centre 1] - [lindex $centres $index 1]))}]
    lset centres $index $centre
  }
  if {$moved < $dbu} break
}

proc trunk_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Port driver, inside the core at the port's corner
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk [clock_net clk_trunk]
set spine [clock_net clk_spine]
trunk_buffer clk_port_buffer $::env(CLOCK_TRUNK_BUFFER) \
  [expr {max([$port_box xMin], [$core xMin] + $dbu)}] [expr {min([$port_box yMin], [$core yMax] - 2 * $dbu)}] $clk_net $trunk

# Centre buffer and taps
set low_x 1e18
set high_x -1e18
set low_y 1e18
set high_y -1e18
foreach centre $centres {
  lassign $centre x y
  set low_x [expr {min($low_x, $x)}]
  set high_x [expr {max($high_x, $x)}]
  set low_y [expr {min($low_y, $y)}]
  set high_y [expr {max($high_y, $y)}]
}
trunk_buffer clk_centre_buffer $::env(CLOCK_TRUNK_BUFFER) [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}] $trunk $spine
set tap_nets {}
set report [open $::env(REPORT_DIR)/clock_trunk.txt w]
puts $report "tap   sinks   centre x um   centre y um   branch um"
for {set index 0} {$index < $tap_count} {incr index} {
  lassign [lindex $centres $index] x y
  set net [clock_net clk_tap_$index]
  trunk_buffer clk_tap_${index}_buffer $::env(CLOCK_TAP_BUFFER) $x $y $spine $net
  foreach sink [lindex $groups $index] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  puts $report [format "%3d %7d %13.1f %13.1f %11.1f" $index [llength [lindex $groups $index]] [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [expr {(abs($x - ($low_x + $high_x) / 2) + abs($y - ($low_y + $high_y) / 2)) / $dbu}]]
}
close $report
detailed_placement

# Trunk wires on M6 and M7 at double spacing. The width stays at the minimum: the kit allows only the
# widths of its tables (0.032 um and then 0.16 um on both), and a 0.16 um rule stops global routing
# with GRT-0228. A jog drawn at twice the minimum width breaks M4.W.3 (two markers in run full-01).
create_ndr -name clock_root -width {M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set root_rule [$block findNonDefaultRule clock_root]
foreach net [list $trunk $spine] {
  $net setNonDefaultRule $root_rule
}

estimate_parasitics -placement
# The builder is kept from padding the register tree to the gated branches' estimated depth: its
# delay buffers put 125 ps on every ungated register and overshot the gated ones by 150 ps.
# Only the tap nets and pclk get a tree. Every clock gate has been split so that it drives at most
# CLOCK_GATE_GROUP registers within CLOCK_GATE_SPAN um, which it does directly: left to itself, the
# builder put three buffers under each of the 2,417 gates, 7,800 cells in all.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -clk_nets [concat $tap_nets pclk] -sink_clustering_enable -repair_clock_nets -apply_ndr root_only -no_insertion_delay \
  {*}$::env(CLOCK_TREE_ARGS)

# Root nets of the builder's trees at double spacing too. The builder marks the root of every gated
# branch as well (about 900 nets), which crowds global routing, so those go back to the default.
set root_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getName] in {clk_trunk clk_spine}} continue
  if {[regexp {^clknet_[0-9_]+_(clk_tap_[0-9]+|pclk)$} [$net getName]]} {
    $net setNonDefaultRule $root_rule
    incr root_nets
  } else {
    $net setNonDefaultRule NULL
  }
}
puts "clock root nets at double spacing: $root_nets"

# The builder puts a root buffer of its own right behind each tap buffer. The tap buffer is taken
# out, so that the spine drives the builder's root directly.
set removed 0
foreach net_name $tap_nets {
  set net [$block findNet $net_name]
  set loads [lsearch -all -inline -not -regexp [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {^$}]
  if {[llength $loads] != 1} continue
  set tap [$block findInst ${net_name}_buffer]
  [lindex $loads 0] disconnect
  [lindex $loads 0] connect $spine
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $net
  incr removed
}
puts "tap buffers replaced by the builder's roots: $removed"

# The builder's net repair buffers the trunk wherever its estimate finds the slew high, which undoes
# the trunk's balance. Those buffers are taken out again, since the trunk's drivers are sized for its
# wires, and the trunk is kept out of repair once the taps are balanced.
set removed 0
foreach net_name {clk_trunk clk_spine} {
  set net [$block findNet $net_name]
  set again 1
  while {$again} {
    set again 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match wire* [$inst getName]]} continue
      set below [[$inst findITerm Y] getNet]
      foreach load [$below getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
      incr removed
      set again 1
      break
    }
  }
}
puts "buffers taken off the trunk: $removed"

# Gated branches: the builder puts two levels under every gate, even for 16 registers. The top
# buffer is taken out, so that the gate drives the second level directly.
set collapsed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads [lsearch -all -inline -not [$gated getITerms] [$gate findITerm GCLK]]
  if {[llength $loads] != 1} continue
  set top [[lindex $loads 0] getInst]
  if {![string match clkbuf* [$top getName]]} continue
  set below [[$top findITerm Y] getNet]
  set children [lsearch -all -inline -not [$below getITerms] [$top findITerm Y]]
  if {[llength $children] > 4} continue
  foreach child $children {
    $child disconnect
    $child connect $gated
  }
  odb::dbInst_destroy $top
  odb::dbNet_destroy $below
  incr collapsed
}
puts "gated branches shortened by one level: $collapsed"

# The gates drive those buffers themselves now, and an ICGx1 gave them edges of 250 ps
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    $gate swapMaster $gate_master
  }
}

# Leaf nets with no clock gate between them and their port
proc ungated {net} {
  while {[$net getName] ni {clk pclk}} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[string match *_leaf_* [$net getName]] && [ungated $net]} {
    lappend leaves $inst
  }
}
puts "ungated leaf buffers: [llength $leaves]"

# The registers on an ungated leaf get one more buffer, which stands for the gate and buffer
# that every gated register has between the leaf and its clock pin. The leaves serve gates
# and registers alike, so only the registers' pins move.
set leaf_buffer [lindex $::env(CLOCK_BUFFERS) 0]
set dbu [$block getDbUnitsPerMicron]
set delayed 0
foreach leaf $leaves {
  set net [[$leaf findITerm Y] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} continue
  set name "[$leaf getName]_registers"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] ${name}_buffer]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  set x 0
  set y 0
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $branch
    set box [[$iterm getInst] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  $buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  incr delayed
}
puts "ungated register groups given a buffer: $delayed"

# Each SRAM gets a buffer of its own beside its clock pin, on the nearest ungated leaf net of
# clk, so that it is clocked with the registers around it
foreach sram $srams {
  set pin [[$sram findITerm clk] getBBox]
  set best ""
  set distance 1e12
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set d [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$d < $distance && [string match *_clk_tap_* [$leaf getName]]} {
      set distance $d
      set best $leaf
    }
  }
  set name "[$sram getName]_clock"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] ${name}_buffer]
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  set x [expr {[$sram getOrient] eq "R0" ? [$pin xMin] - 2 * $dbu : [$pin xMax] + $dbu}]
  $buffer setLocation $x [$pin yMin]
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked beside %s, %.1f um away" [$sram getName] [$best getName] [expr {$distance / double($dbu)}]]
}
global_connect
detailed_placement

# Timing on the built tree: the port budgets now count from the mean arrival
set ::clock_tree_built 1
read_sdc constraints/pge_func.sdc
estimate_parasitics -placement

# Taps balanced by depth
# Each tap's tree is as deep as its sinks need, so a small or compact cluster can come out a level
# shallower than the rest. Its latest sink, counted from its root's input so that the trunk's
# estimate does not enter, is compared with the deepest tap's, and a root buffer is put ahead of
# the tap for each buffer delay that it lacks.
proc tap_sinks {root} {
  set sinks {}
  set pending [list [[$root findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
proc pin_arrival {iterm} {
  return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
set depths {}
foreach net_name $tap_nets {
  set root [$block findInst clkbuf_0_$net_name]
  if {$root eq "NULL"} {
    error "no root buffer clkbuf_0_$net_name under tap $net_name"
  }
  set start [pin_arrival [$root findITerm A]]
  set late 0.0
  foreach iterm [tap_sinks $root] {
    set late [expr {max($late, [pin_arrival $iterm] - $start)}]
  }
  dict set depths $net_name $late
}
set deepest [tcl::mathfunc::max {*}[dict values $depths]]
set step $::env(CLOCK_TAP_STEP)
set report [open $::env(REPORT_DIR)/clock_trunk.txt a]
puts $report "\ntap   latest sink from root ps   buffers ahead"
dict for {net_name late} $depths {
  set count [expr {int(($deepest - $late) / $step + 0.5)}]
  puts $report [format "%-10s %10.1f %8d" $net_name $late $count]
  set root [$block findInst clkbuf_0_$net_name]
  set box [$root getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set input [[$root findITerm A] getNet]
    set net [clock_net ${net_name}_ahead_$index]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    set root [trunk_buffer ${net_name}_ahead_${index}_buffer $::env(CLOCK_ROOT_BUFFER) [$box xMin] [$box yMin] $input $net]
  }
}
close $report
set_dont_touch [get_nets {clk clk_trunk clk_spine}]
detailed_placement
estimate_parasitics -placement
report_clock_latency > $::env(REPORT_DIR)/5_cts_latency.rpt

# The split gates and the SRAM clock buffers put new loads on the gate enables, which placement's
# repair never saw. scan_en has its own tree, built after the split.
repair_design
repair_setup

# Hold at the fast corner, SRAM inputs included (their Liberty asks for 50 ps). The kit's hold
# buffers are freed for this, since a plain buffer chain runs out of room in the pin channels.
set_dont_use {*_L *_SL}
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -repair_tns 100
if {[sta::worst_slack -max] < 0} {
  repair_setup
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

stage_report 5_cts
write_db $::env(OUT_DIR)/5_cts.odb
