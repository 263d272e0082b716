# Extraction of the routed database, as sign-off extracts it, with its timing figures. It runs in a
# session of its own, so that the repair session after it reads the SPEF into an untouched database.
source flow/setup.tcl
source flow/report.tcl
read_design $::env(OUT_DIR)/$::env(STAGE).odb

set ::clock_tree_built 1
set ::pge_scan_free 1
read_sdc constraints/pge_func.sdc
extract_spef $::env(OUT_DIR)/$::env(STAGE).spef
stage_report $::env(STAGE)_extracted
