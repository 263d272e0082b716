# Keep-outs around the SRAMs, taps
source flow/setup.tcl
read_design $::env(OUT_DIR)/2_4_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(PIN_CHANNEL) * $dbu)}]

# Rows stop 1.08 um short of every SRAM, so no cell abuts its pins or its M4 supply rails
set halo 1.08
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Pin channels: a soft blockage over the strip in front of each pin edge keeps the global placer's
# logic out, and leaves the rows to the hold and repair buffers that the SRAM inputs need.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - $channel}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $channel}]
  }
  set x0 [expr {max($x0, [$core xMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

write_db $::env(OUT_DIR)/2_floorplan.odb
