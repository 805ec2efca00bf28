# probe: how far sizing alone takes setup on the routed top, at the slow corner in functional mode
# It loads the routed database with its extracted parasitics, lets repair_timing size cells and swap pins only
# (no buffers, clones or removals, so no net changes and no new routing would be needed), and reports the slack
# before and after. The routed wires keep their parasitics; wider cells are not legalized. Nothing is saved: it is an
# estimate for planning a post-route ECO, not a result.
set corner $::env(CORNERS)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
unset -nocomplain ::env(FLOW_TEST_FREE)
set ::clock_tree_built 1
source [file join [file dirname $::env(TOP_SDC)] func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/${stage}_probe_$corner.spef
write_spef $spef
read_spef $spef
puts "probe: stage $stage, corner $corner, extracted"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end

# the global router has to watch every edit, or the resizer's first swapMaster crashes it (as in the ECO)
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap \
  -setup_margin 0 -repair_tns 100 -verbose
puts "probe: after sizing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
