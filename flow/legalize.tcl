# Global placement in legal rows, for the checks of a placed database in CI
source flow/setup.tcl
read_design $::env(OUT_DIR)/4_3_scan.odb

set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect

write_db $::env(OUT_DIR)/4_3_legal.odb
