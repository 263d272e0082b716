# pge functional mode, in ps and fF

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan controls
# Functional mode holds scan_en and test_mode low. The implementation flow sets ::pge_scan_free to
# leave scan_en free instead, so that the shift paths through the same registers get hold repair.
if {[info exists ::pge_scan_free] && $::pge_scan_free} {
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads. The block's timing views are written without the drivers
# (::pge_timing_view), since a timing model would count the clock port's driver into every arc.
if {![info exists ::pge_timing_view] || !$::pge_timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derates: 5% on cells and nets, 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# AXI read master, west edge
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_arid[*] m_axi_araddr[*] m_axi_rready}]
set_input_delay {*}$core -max 400 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 400 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Pixel stream, east edge
set stream_inputs [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_data[*] out_last}]
set_input_delay {*}$core -max 450 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 450 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# APB completer and interrupt, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports, south edge: chains 0 to 6 on clk and 7 on pclk, half a period for the tester at each end
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# Scan enable, when the flow leaves it free
# scan_en changes only between shift cycles of 10 ns, so its paths get ten core cycles for setup
# and keep their hold check at the launch edge.
if {[info exists ::pge_scan_free] && $::pge_scan_free} {
  set_input_delay {*}$core -max 500 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
  # The pclk registers' SE is reached through the core's crossing bound otherwise, which would
  # hold a static test control to one core cycle after the core tree's latency.
  set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks pclk]
}

# Crossings
# The APB side holds address, data and direction from before it raises the request until the
# acknowledge returns, and the core samples them only after its two-stage synchronizer has seen
# the request, so these paths need a bound of one core cycle and no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# held data, bounded above

# The core holds the acknowledge, read data, error flag, interrupt status and its reset state
# until the APB side has synchronized the acknowledge or the flag, so these paths are bounded by
# one core cycle too and have no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk] ;# held data, bounded above

# Both resets are asynchronous at the pins and enter through reset synchronizers, whose release is
# timed on the clock. The pin to synchronizer path and the direct gating of ARVALID, RREADY and
# out_valid are bounded by one core cycle, with no hold check.
set_max_delay 1000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}] ;# asynchronous pins, bounded above
