# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: scan multiplexers and clock gate test inputs held off
set_case_analysis 0 [get_ports scan_en]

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
set_load 4 [get_ports {cmd_ready midx_ready colreq_valid colreq_data[*] colrsp_ready mv_valid mv_data[*] wb_valid wb_data[*]}]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 10 [get_ports {scan_out[*]}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# command
set_input_delay {*}$core_clock -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_clock -max 365 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports cmd_ready]
set_output_delay {*}$core_clock -max 365 [get_ports cmd_ready]

# merge index
set_input_delay {*}$core_clock -min 0 [get_ports {midx_valid midx_value[*]}]
set_input_delay {*}$core_clock -max 500 [get_ports {midx_valid midx_value[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports midx_ready]
set_output_delay {*}$core_clock -max 500 [get_ports midx_ready]

# collocated request
set_input_delay {*}$core_clock -min 0 [get_ports colreq_ready]
set_input_delay {*}$core_clock -max 365 [get_ports colreq_ready]
set_output_delay {*}$core_clock -min 0 [get_ports {colreq_valid colreq_data[*]}]
set_output_delay {*}$core_clock -max 365 [get_ports {colreq_valid colreq_data[*]}]

# collocated response
set_input_delay {*}$core_clock -min 0 [get_ports {colrsp_valid colrsp_data[*]}]
set_input_delay {*}$core_clock -max 410 [get_ports {colrsp_valid colrsp_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports colrsp_ready]
set_output_delay {*}$core_clock -max 410 [get_ports colrsp_ready]

# MV output
set_input_delay {*}$core_clock -min 0 [get_ports mv_ready]
set_input_delay {*}$core_clock -max 365 [get_ports mv_ready]
set_output_delay {*}$core_clock -min 0 [get_ports {mv_valid mv_data[*]}]
set_output_delay {*}$core_clock -max 365 [get_ports {mv_valid mv_data[*]}]

# writeback
set_input_delay {*}$core_clock -min 0 [get_ports wb_ready]
set_input_delay {*}$core_clock -max 365 [get_ports wb_ready]
set_output_delay {*}$core_clock -min 0 [get_ports {wb_valid wb_data[*]}]
set_output_delay {*}$core_clock -max 365 [get_ports {wb_valid wb_data[*]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_input_delay {*}$apb_clock -max 2500 $apb_inputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
set_output_delay {*}$apb_clock -max 2500 $apb_outputs

# scan ports
# In this mode scan_en holds every scan multiplexer on its functional input, so
# the chains carry nothing. Their ends still take the budget of the other ports
# of their clock, chains 0 to 6 on clk and chain 7 on pclk.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -min 0 $scan_core_inputs
set_input_delay {*}$core_clock -max 365 $scan_core_inputs
set_output_delay {*}$core_clock -min 0 $scan_core_outputs
set_output_delay {*}$core_clock -max 365 $scan_core_outputs
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -max 2500 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -max 2500 [get_ports {scan_out[7]}]

# asynchronous resets
# rst_n and presetn are asserted at any time and released through their own
# synchronizers, so only the delay to the first stages is bounded.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# clk and pclk are asynchronous. The only paths between them are the APB bridge
# (request and acknowledge toggles into two-stage synchronizers, with address,
# write data and read data held stable while they cross) and the reset status
# synchronizers. Each is bounded to one core clock period without clock latency,
# and hold is not checked because the receiving stage samples a stable value.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
