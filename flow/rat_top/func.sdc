# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test inputs
if {![info exists ::env(FLOW_TEST_FREE)]} {
  # scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # test mode is off in functional mode, so every scan_out stays at 0
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
# timing views are written without the driver, which write_timing_model would add to every arc
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# decode
set decode_in [get_ports -filter "direction == input" dec_*]
set decode_out [get_ports {dec_ready dec_thread_hold}]
set_input_delay {*}$core -max 560 $decode_in
set_input_delay {*}$core -min 0 $decode_in
set_output_delay {*}$core -max 625 $decode_out
set_output_delay {*}$core -min 0 $decode_out

# rename output
set rename_out [get_ports -filter "direction == output" ren_*]
set_output_delay {*}$core -max 625 $rename_out
set_output_delay {*}$core -min 0 $rename_out
set_input_delay {*}$core -max 560 [get_ports ren_ready]
set_input_delay {*}$core -min 0 [get_ports ren_ready]

# retire
set retire_in [get_ports ret_*]
set_input_delay {*}$core -max 680 $retire_in
set_input_delay {*}$core -min 0 $retire_in

# status to retire
set status_out [get_ports sts_*]
set_output_delay {*}$core -max 500 $status_out
set_output_delay {*}$core -min 0 $status_out

# apb
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan inputs
# func never selects a scan input, but the first flop of each chain still times its SI pin, so the core chains get half a period and the apb chain, the last one, 4 ns
set core_scan_in {}
for {set chain 0} {$chain < 41} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$core -max 625 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[41]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[41]}]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# rst_n and presetn are asynchronous and pass rat_reset_sync, so their first flops are bounded to one core period instead of a clock budget
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold check on an asynchronous input, its first stage resolves the arrival
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan enable in the flow
if {[info exists ::env(FLOW_TEST_FREE)]} {
  # the flow times scan_en to the bound that shift mode holds it to, so that its tree is built for it
  set_input_delay {*}$core 0 [get_ports scan_en]
  set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_en]
  # as in shift mode
  set_false_path -hold -from [get_ports scan_en]
}

# clock crossings
# clk and pclk are asynchronous, and every crossing passes rat_sync or holds its data stable behind a synchronized handshake, so it is bounded to one core period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# as above, from the apb side
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold between asynchronous clocks has no meaning, the synchronizer resolves the arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# as above, from the apb side
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
