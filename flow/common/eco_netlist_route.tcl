# detailed routing of the B0 ECO's database in a session of its own, which holds no timing data or resizer state:
# in the ECO's session the router peaked at 10.8 GB (run b0-6)
read_db $::env(RESULTS_DIR)/6_0_eco.odb
set block [ord::get_db_block]

# a net's wire length: the router writes every net's wires again in its own order, so the count of wire entries
# differs on nets it did not touch (run eco-probe)
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [$wire length]
}

set shapes_before [dict create]
set changed [dict create]
set wires [open $::env(RESULTS_DIR)/eco_wires.tsv]
while {[gets $wires line] >= 0} {
  lassign [split $line \t] name shape is_changed
  dict set shapes_before $name $shape
  dict set changed $name $is_changed
}
close $wires

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# nets routed otherwise than at the start, and nets left without wires
set rerouted 0
set others 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set name [$net getName]
  set shape [wire_shape $net]
  if {![dict exists $shapes_before $name] || $shape ne [dict get $shapes_before $name]} {
    incr rerouted
    if {[dict exists $changed $name] && ![dict get $changed $name]} {
      incr others
    }
  }
  if {$shape eq "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
puts "eco: $rerouted nets with other wires than at the start, $others of them outside the changed nets"
if {[llength $unrouted] > 0} {
  error "eco: nets without wires after routing: $unrouted"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
