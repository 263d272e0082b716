# A1 on the A0 routed database: spare cells connected as the plan says, then the touched nets routed
# again on M2 to M7. No cell is added, moved or resized, and no wire below M2 is drawn. A later pass
# reads the first pass's database and routes again only the nets of A1_NETS, with no plan.
source flow/setup.tcl
read_design $::env(A1_INPUT)

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
# The router's layers, M2 at the bottom, come from here
set_routing_layers -signal M2-M7 -clock M4-M7

global_route -start_incremental

# Plan: new nets first, then each pin onto its net. Spare inputs leave their tie net, which is kept
# from repair (dont_touch), as are the spare gates; both are kept so again afterwards.
set touched [dict create]
set channel [open [expr {$::env(A1_PLAN) ne "" ? $::env(A1_PLAN) : "/dev/null"}]]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign [lrange $fields 1 end] inst_name pin net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "a1_eco: no instance $inst_name or net $net_name"
      }
      set iterm [$inst findITerm $pin]
      set kept_inst [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        set kept_net [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept_net
        dict set touched [$old getName] 1
      }
      $iterm connect $net
      $inst setDoNotTouch $kept_inst
      dict set touched $net_name 1
    }
    default {
      error "a1_eco: unknown plan step $line"
    }
  }
}
close $channel
if {$::env(A1_NETS) ne ""} {
  set channel [open $::env(A1_NETS)]
  foreach name [split [string trim [read $channel]] \n] {
    if {[$block findNet $name] eq "NULL"} {
      error "a1_eco: no net $name"
    }
    dict set touched $name 1
  }
  close $channel
}

# Every touched net loses its wires: a net that gained a pin does not reach it, and one that lost a
# pin would still run onto it
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "a1_eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/a1_congestion.rpt

# Landing copies
# The router may take any access point of a cell's class, and a third of those put VIA12's M1 past the
# pin, which changes the M1 mask (a1-03, a1-04). The cells on touched nets go onto copies of their masters
# in which a pin that A0 lands on past its end keeps only a piece at A0's via, and every other pin on a
# touched net is cut back by the via's enclosure (flow/scripts/a1_landing.py). Pin access is found again
# for the copies, and the cells go back to the kit's masters once the route is done.
set landing $::env(A1_LANDING)
read_lef -library $landing.lef
foreach corner $corners {
  read_liberty -corner $corner $landing.lib
}
set landed {}
set channel [open ${landing}_swaps.txt]
while {[gets $channel line] >= 0} {
  lassign [split $line " "] name copy_name
  set inst [$block findInst $name]
  set copy [[ord::get_db] findMaster $copy_name]
  if {$inst eq "NULL" || $copy eq "NULL"} {
    error "a1_eco: no instance $name or landing copy $copy_name"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set master [$inst getMaster]
  if {![$inst swapMaster $copy]} {
    error "a1_eco: $name does not take $copy_name"
  }
  $inst setDoNotTouch $kept
  dict set landed $name $master
}
close $channel
puts "a1_eco: [dict size $landed] cells on landing copies"
pin_access

# With A1_HOLD_NETS=1 every other routed net is held: its wire is detached and its shapes stand in as
# special wires, so that the router routes the touched nets only. That route took 5 minutes and 9 GB
# at 4 threads, but the router does not keep the corner spacing of M2 and M3 (M2.S.6, M3.S.6) against
# special wires, and the sign-off deck found 8 such markers beside held wires. With every net free
# (the default) the router went over the whole die in 27 minutes and 22 GB, moved one other net, and
# the deck found no marker. The router reads the guides of special nets too, so a held net's guides
# are kept aside as well.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held {}
foreach net [expr {$::env(A1_HOLD_NETS) ? [$block getNets] : {}}] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  set guides [lmap guide [$net getGuides] {
    list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
  }]
  $net clearGuides
  $net setSpecial
  $wire detach
  lappend held [list $net $wire $swire $guides]
}
puts "a1_eco: [llength $held] nets held"

# The router takes the access points found above. With its own pin access it crashed on writing
# them back beside held nets (signal 11 in updateDbAccessPoints).
set pass $::env(A1_PASS)
detailed_route -no_pin_access -output_drc $reports/a1_route_drc_$pass.rpt -drc_report_iter_step 5 -verbose 1

foreach entry $held {
  lassign $entry net wire swire guides
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
  foreach saved $guides {
    lassign $saved layer via_layer box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

dict for {name master} $landed {
  set inst [$block findInst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $master]} {
    error "a1_eco: $name does not go back to [$master getName]"
  }
  $inst setDoNotTouch $kept
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
odb::dbLib_destroy [[ord::get_db] findLib [file tail $landing]]

# The cells that came back from their copies still point at the copies' access points, which the router
# cannot read again (DRT-1011 in a later session), so pin access is found once more on the kit's masters
pin_access

set markers 0
if {[file exists $reports/a1_route_drc_$pass.rpt]} {
  set channel [open $reports/a1_route_drc_$pass.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set summary [open $reports/a1_route_summary_$pass.txt w]
puts $summary "pass $pass"
puts $summary "nets routed again                            $rerouted"
puts $summary "nets held with their A0 wires                [llength $held]"
puts $summary "router DRC markers after the last iteration  $markers"
close $summary

# The database is written either way, so that markers can be looked at
write_db $::env(A1_OUTPUT)
if {$markers > 0} {
  error "a1_eco: $markers DRC markers after detailed routing, see $reports/a1_route_drc_$pass.rpt"
}
