# detailed routing, fill and supplies of the repaired database that eco.tcl wrote (6_0_eco.odb); eco.tcl sources this
# file itself unless ECO_ROUTE_SEPARATE is set, in which case it runs as a step of its own
if {[info exists ::env(ECO_ROUTE_SEPARATE)] && $::env(ECO_ROUTE_SEPARATE)} {
  # routing and fill need no timing libraries or parasitics
  read_db $::env(RESULTS_DIR)/6_0_eco.odb
}
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)] && $::env(PRE_DETAIL_ROUTE_TCL) ne ""} {
  source $::env(PRE_DETAIL_ROUTE_TCL)
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
source [file join [file dirname [info script]] supply_connect.tcl]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
