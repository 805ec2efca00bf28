# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test_mode opens the scan_out gates
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# scan chains by clock domain, the apb chain is the last one
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 41} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# core ports
set core_in [concat [get_ports -filter "direction == input" dec_*] [get_ports {ren_ready ret_*}] $core_scan_in]
set core_out [concat [get_ports {dec_ready dec_thread_hold sts_*}] [get_ports -filter "direction == output" ren_*] $core_scan_out]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# apb ports
set apb_in [concat [get_ports -filter "direction == input" apb_*] [get_ports {scan_in[41]}]]
set apb_out [concat [get_ports -filter "direction == output" apb_*] [get_ports {scan_out[41]}]]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan enable
# scan_en is bounded like the resets rather than held at 1 by case analysis, because OpenSTA passes no clock edge
# through an ICG whose SE is a constant 1 and would leave every gated register untimed; it loads flops of both
# clocks, which keep no phase to each other in shift
set_input_delay {*}$core 0 [get_ports scan_en]
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_en]
# no hold check on an input that both clocks load, as for the resets
set_false_path -hold -from [get_ports scan_en]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# rst_n and presetn are asynchronous and pass rat_reset_sync, so their first flops are bounded to one core period instead of a clock budget
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold check on an asynchronous input, its first stage resolves the arrival
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# clk and pclk stay asynchronous in shift, and functional crossings are bounded as in func to one core period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# as above, from the apb side
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold between asynchronous clocks has no meaning, the synchronizer resolves the arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# as above, from the apb side
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
