# one mode a session, at the typical corner, on the routed tree: write_sdc resolves the budgets that the project's
# SDC counts from the mean clock arrival into plain delays
define_corners typical
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty -corner typical $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
# the flow's own setting leaves scan_en and test_mode free, the mode as signed off holds them
unset -nocomplain ::env(FLOW_TEST_FREE)
source $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
