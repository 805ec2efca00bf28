# signals stay on M2 to M7 and clocks on M4 to M7, as the platform sets them; M8 was opened to the global router only
set_routing_layers -signal M2-M7 -clock M4-M7

# run top-15's detailed route grew to 49 GB at twelve threads and was stopped by the kernel, so the router runs on
# fewer threads than the stages before it
set_thread_count $::env(TOP_DRT_CORES)

# The four nets from the slice clock buffers to the slices' clk pins carry the trunk's wide rule into the slice pin,
# a 24 nm M5 shape: the router narrows the wire to the pin's width on M5 itself, and the wide wire and the narrow one
# joined on one layer break the kit's rect-only rule on M5 (3 to 6 markers a net after 10 iterations in run top-16's
# route, and in a route of the wide nets alone, run ndr-probe). Routed at the default width with twice the spacing,
# as the flow's own clock rule, they have no such join. The tree stage and the global route still estimate them wide.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_slice] eq "NULL"} {
  create_ndr -name clock_slice -width *1 -spacing *2
}
foreach name {slice_clock_west_0_net slice_clock_west_1_net slice_clock_east_0_net slice_clock_east_1_net} {
  assign_ndr -ndr clock_slice -net $name
}
set rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict incr rules [$rule getName]
  }
}
puts "pre_drt: nets by rule: $rules"
