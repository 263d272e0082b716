# pge scan shift mode at 100 MHz, in ps and fF

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan controls
# Shift mode holds scan_en and test_mode high: every scan flip-flop takes SI and every clock gate
# is open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Resets
# The tester holds both resets inactive while it shifts. Test mode bypasses the synchronizers, so
# a free reset would reach the port gates and every register's reset within the shift cycle.
set_case_analysis 1 [get_ports {rst_n presetn}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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

# Scan chains: 0 to 6 on clk and 7 on pclk, half a period for the tester at each end
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 5000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# Functional ports keep their functional budgets
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_arid[*] m_axi_araddr[*] m_axi_rready}]
set_input_delay {*}$core -max 400 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 400 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

set stream_inputs [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_data[*] out_last}]
set_input_delay {*}$core -max 450 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 450 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Crossings
# The chains stay within their clock. The functional crossings keep their functional bound: the
# APB side holds address, data and direction until the acknowledge returns, and the core samples
# them after its two-stage synchronizer has seen the request.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# held data, bounded above

# The core holds the acknowledge, read data, interrupt status and its reset state until the APB
# side has synchronized them.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk] ;# held data, bounded above
