# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift: scan multiplexers select scan_in and clock gates pass the clock
set_case_analysis 1 [get_ports scan_en]

# both resets are held inactive while the chains shift
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views exist at the typical corner only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# core clock ports and chains 0 to 6
set core_inputs [get_ports {cmd_valid cmd_data[*] midx_valid midx_value[*] colreq_ready colrsp_valid colrsp_data[*] mv_ready wb_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {cmd_ready midx_ready colreq_valid colreq_data[*] colrsp_ready mv_valid mv_data[*] wb_valid wb_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -min 0 $core_inputs
set_input_delay {*}$core_clock -max 2500 $core_inputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_output_delay {*}$core_clock -max 2500 $core_outputs

# APB clock ports and chain 7
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_input_delay {*}$apb_clock -max 2500 $apb_inputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
set_output_delay {*}$apb_clock -max 2500 $apb_outputs

# clock crossings
# clk and pclk stay asynchronous in shift mode, and no chain changes clock. The
# APB bridge and reset status synchronizers are bounded as in functional mode,
# to one core clock period without clock latency and with no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
