# Global placement
source flow/setup.tcl
read_design $::env(OUT_DIR)/3_pdn.odb

set ::pge_scan_free 1
read_sdc constraints/pge_func.sdc

# Signals on M2 to M7, so M1 stays inside the cells; the clock from M4 up
set_routing_layers -signal M2-M7 -clock M6-M7

# A buffer at every port, and tie cells next to their loads
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_R
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_R/H

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

write_db $::env(OUT_DIR)/4_1_global.odb
