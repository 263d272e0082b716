# DEF of one database, for the layout picture
source flow/setup.tcl
read_design $::env(OUT_DIR)/$::env(STAGE).odb
file mkdir $::env(OUT_DIR)/pictures
write_def $::env(OUT_DIR)/pictures/$::env(STAGE).def
