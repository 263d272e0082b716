# Outline, rows and tracks
source flow/setup.tcl
read_design $::env(OUT_DIR)/2_1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area after scan insertion, SRAM footprints and their pin channels
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr macro_count [$master getName]
    dict set macro_height [$master getName] [expr {[$master getHeight] / double($dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# A row of four SRAMs in back-to-back pairs has three pin channels, a lone SRAM one
set channel $::env(PIN_CHANNEL)
set channel_area 0.0
dict for {name count} $macro_count {
  set channels [expr {$count - $count / 4}]
  set channel_area [expr {$channel_area + $channels * $channel * [dict get $macro_height $name]}]
}

set utilization [expr {$::env(UTILIZATION) / 100.0}]
set core_area [expr {$cell_area / $utilization + $macro_area + $channel_area}]

# The core is 3:2 unless the SRAM rows need more. Across: the west column (which holds the first
# pin channel), the tile-bank row of four banks and two more channels, the same again for the mask
# row, and the east column. Down: the mask row stands centred, with the pass-list SRAM below it.
# The two face each other with edges that carry no pins, so LIST_GAP between them is enough.
set bank_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]
set row_width [expr {4 * $bank_width + 2 * $channel}]
set least_width [expr {$::env(WEST_COLUMN) + 2 * $row_width + $::env(EAST_COLUMN)}]
set mask_height [dict get $macro_height fakeram_256x128]
set list_height [dict get $macro_height fakeram7_128x64]
set least_height [expr {$mask_height + 2 * ($list_height + $::env(LIST_GAP))}]
set core_height [expr {max(sqrt($core_area / $::env(ASPECT)), $least_height)}]

# Heights on 2.16 um (rows and M4 tracks), rounded to the nearest unless that falls short, and
# widths on 0.432 um (sites and M5 tracks), taken up from the area over that height. This is the
# outline that the cell area asks for; it is reported beside the frozen one.
set area_height [expr {max(round($core_height / 2.16), ceil($least_height / 2.16)) * 2.16}]
set area_width [expr {max($core_area / $area_height, $least_width)}]
set area_width [expr {ceil($area_width / 0.432) * 0.432}]

# The outline was frozen with the RTL (48% at a583c22) and is a fixed figure from then on, so that
# a later RTL change cannot move it: CORE_WIDTH x CORE_HEIGHT inside a 2.16 um margin.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
if {$core_width < $least_width || $core_height < $least_height} {
  error "frozen core $core_width x $core_height um is smaller than the SRAM rows need ($least_width x $least_height)"
}
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set report [open $::env(REPORT_DIR)/floorplan_outline.txt w]
puts $report [format "cell area after scan um2   %10.1f" $cell_area]
puts $report [format "SRAM footprints um2        %10.1f" $macro_area]
puts $report [format "pin channels um2           %10.1f" $channel_area]
puts $report [format "target utilization %%       %10.1f" $::env(UTILIZATION)]
puts $report [format "core for that area um       %.3f x %.3f" $area_width $area_height]
puts $report [format "core (frozen) um           %.3f x %.3f" $core_width $core_height]
puts $report [format "utilization in it %%        %10.1f" [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area - $channel_area)}]]
puts $report [format "die um                     %.3f x %.3f" $die_width $die_height]
close $report

write_db $::env(OUT_DIR)/2_2_outline.odb
