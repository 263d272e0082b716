# Netlist of a database for the scan flush, without taps and fillers
read_db $::env(DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
