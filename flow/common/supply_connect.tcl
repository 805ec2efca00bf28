# supply connections for a database that an ECO read from DEF (the top's, ECO_FROM_DEF): it has lost the flow's
# global connection rules and every cell's supply pins (run top-6: 456,106 supply pins on no net, which the sign-off's
# IR analysis cannot count). With no rules in the database, the level's own rules (flow/rat_top/pdn.tcl) are added
# again; a database read from the flow's own odb keeps its rules, and global_connect runs as before.
if {[llength [[ord::get_db_block] getGlobalConnects]] == 0} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
}
global_connect
