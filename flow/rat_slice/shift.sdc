# core clock, scan shift
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# drivers and loads
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has only a typical view, so its delays get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# every port gets 4 ns each way in shift
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# scan chains
set_input_delay {*}$core -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# test and control
# scan_en is timed as an input, not held at 1 by case analysis, because OpenSTA passes no clock edge through an ICG
# whose SE is a constant 1 and would leave every gated register untimed; the functional paths are then timed at the
# shift period as well
set control_in [get_ports {scan_en test_mode rst_n slice_thread[*]}]
set_input_delay {*}$core -max 4000 $control_in
set_input_delay {*}$core -min 0 $control_in

# functional ports
set function_in [get_ports {rn_* rt_* dr_grant} -filter "direction == input"]
set_input_delay {*}$core -max 4000 $function_in
set_input_delay {*}$core -min 0 $function_in
set function_out [get_ports {rn_* fr_* dr_* st_*} -filter "direction == output"]
set_output_delay {*}$core -max 4000 $function_out
set_output_delay {*}$core -min 0 $function_out
