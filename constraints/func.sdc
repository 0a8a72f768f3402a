# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan shift is off, so the scan muxes select D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: scan test is off.
set_case_analysis 0 [get_ports scan_mode]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# PAIR STREAM
set_input_delay {*}$core_outside -max 445 [get_ports {pair_tvalid pair_tdata[*] pair_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {pair_tvalid pair_tdata[*] pair_tlast}]
set_output_delay {*}$core_outside -max 445 [get_ports pair_tready]
set_output_delay {*}$core_outside -min 0 [get_ports pair_tready]

# RESIDUAL STREAM
set_output_delay {*}$core_outside -max 445 [get_ports {res_tvalid res_tdata[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_tvalid res_tdata[*]}]

# MAP STREAM
set_input_delay {*}$core_outside -max 355 [get_ports {map_tvalid map_tdata[*] map_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {map_tvalid map_tdata[*] map_tlast}]
set_output_delay {*}$core_outside -max 355 [get_ports map_tready]
set_output_delay {*}$core_outside -min 0 [get_ports map_tready]

# CORE RESET AND SCAN
set_input_delay {*}$core_outside -max 445 [get_ports {rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 445 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# APB
set_input_delay {*}$apb_outside -max 4500 [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set_output_delay {*}$apb_outside -max 4500 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]

# CROSSINGS
# The APB request crosses as a level through a two-flop synchronizer, with address, write data and direction held
# behind it. These paths must settle within one core period, before the synchronized request can use them.
set_max_delay -ignore_clock_latency 889 -from [get_clocks apb_pclk] -to [get_clocks clk]
# The core acknowledge and reset state cross the same way, with the read data held behind the acknowledge.
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks apb_pclk]
# The clocks are asynchronous, so these crossings have no hold relation, only the settling bound above.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks are asynchronous, so these crossings have no hold relation, only the settling bound above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
