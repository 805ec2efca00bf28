# trunk wires at three times the width
# The four trunk nets from the clock port's first buffer to the root carry every sink's clock, and all of them are
# BUFx24, the largest buffer, so no sizing is left. Routed at the default width, mostly on M4 and M5 at 19 to 20
# ohm/um, they cost 59 ps of wire delay at the slow corner and a 95 ps slew into the root (run top-10). Their wires
# are removed and each load pin is connected again, so that the global router takes them as changed and the detailed
# router routes them under the rule. This runs between global_route -start_incremental and -end_incremental.
# The rule deck forbids a width that is an even multiple of the layer's minimum (M4.W.3, M5.W.3 and the same on M6
# and M7): at twice the width, run top-11's sign-off found 8 M4.W.3 and 2 M5.W.3 errors on these nets, so the rule
# takes three times the width, with twice the spacing.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width *3 -spacing *2
}
set ::clock_trunk_nets {}
foreach name {clock_trunk_0_net clock_trunk_1_net clock_trunk_2_net clock_trunk_3_net} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco clock trunk: no net $name"
  }
  assign_ndr -ndr clock_trunk -net $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $net
    }
  }
  lappend ::clock_trunk_nets $net
  puts "eco clock trunk: $name at three times the width, wires removed"
}
