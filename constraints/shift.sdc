# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every flop takes its scan input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
# Scan shift runs with scan test on.
set_case_analysis 1 [get_ports scan_mode]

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

# CORE PORTS AND CORE CHAINS
set core_inputs [get_ports {rst_n scan_en scan_mode pair_tvalid pair_tdata[*] pair_tlast map_tvalid map_tdata[*] map_tlast scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {pair_tready map_tready res_tvalid res_tdata[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB PORTS AND APB CHAIN
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# CROSSINGS
# The APB request crosses as a level through a two-flop synchronizer with its data held behind it. The shift
# clocks come from the tester without a phase relation, so the crossing only has to settle within one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks apb_pclk] -to [get_clocks clk]
# The core acknowledge and reset state cross the same way, with the read data held behind the acknowledge.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks apb_pclk]
# The clocks have no phase relation, so these crossings have no hold relation, only the settling bound above.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks have no phase relation, so these crossings have no hold relation, only the settling bound above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
