# Clock tree and repair on propagated clocks
source flow/setup.tcl
source flow/repair.tcl
source flow/report.tcl
read_design $::env(OUT_DIR)/5_0_gates.odb

set ::pge_scan_free 1
read_sdc constraints/pge_func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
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

estimate_parasitics -placement
# The builder is kept from padding the register tree to the gated branches' estimated depth: its
# delay buffers put 125 ps on every ungated register and overshot the gated ones by 150 ps.
# Only the port nets get a tree. Every clock gate has been split so that it drives at most
# CLOCK_GATE_GROUP registers within CLOCK_GATE_SPAN um, which it does directly: left to itself, the
# builder put three buffers under each of the 2,417 gates, 7,800 cells in all.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -clk_nets {clk pclk} -sink_clustering_enable -repair_clock_nets -apply_ndr root_only -no_insertion_delay \
  {*}$::env(CLOCK_TREE_ARGS)

# The trunk of each port's tree at double spacing. The builder marks the root of every gated branch
# too (about 900 nets), which crowds global routing, so those go back to the default. The width
# stays at the minimum: a jog drawn at twice it breaks M4.W.3, which forbids even multiples of the
# minimum width (two markers in sign-off run full-01).
create_ndr -name clock_root -width {M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set root_rule [$block findNonDefaultRule clock_root]
set root_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[regexp {^clknet_[0-9_]+_p?clk$} [$net getName]]} {
    $net setNonDefaultRule $root_rule
    incr root_nets
  } else {
    $net setNonDefaultRule NULL
  }
}
puts "clock root nets at double width and spacing: $root_nets"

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
  if {![string match clkbuf_leaf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[ungated $net]} {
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
    if {$d < $distance && [string match *_clk [$leaf getName]]} {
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
report_clock_latency > $::env(REPORT_DIR)/5_cts_latency.rpt

# The split gates and the SRAM clock buffers put new loads on scan_en and the enables, which
# placement's repair never saw: in full-01 one scan_en buffer drove 200 gate SE pins at 1.3 ns.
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
