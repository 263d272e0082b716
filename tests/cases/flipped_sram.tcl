# Placed pge with its first tile bank mirrored about the x axis, an orientation the floorplan check refuses
read_db $::env(PLACED_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
    break
  }
}
file mkdir $::env(OUT_DIR)/cases
write_db $::env(OUT_DIR)/cases/flipped_sram.odb
