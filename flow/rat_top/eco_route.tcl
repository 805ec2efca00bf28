# routing and fill need no timing libraries or parasitics
# the ECO's database, or the copy of it whose nets at pins without access point were unrouted (eco_unroute.tcl)
read_db $::env(ECO_ROUTE_INPUT)
source $::env(PRE_DETAIL_ROUTE_TCL)

proc wires {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      # the counts of the wire's data and opcodes: its total length comes through the Tcl binding as a new pointer
      # at each call, which counted every net as changed in run top-19's log
      dict set found [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $found
}
set before [wires]

# Only the nets without wires are routed, beside the kept wires: with any net routed in the database, the router's
# first three iterations skip every net that has wires, and later ones rip up only around what violations are left.
# On the routed slice with 1 net in 100 unrouted this kept 22,828 of 22,872 nets' wires unchanged and routed clean in
# 12 minutes (run eco-probe). Run top-11's route of the changed nets read 5.4 million violations after its first
# iteration; its ECO session had extracted the parasitics itself, which orders every net's wires again in the
# database, and the same extraction took the routed slice's first iteration from 834 to 1.7 million violations (run
# eco-probe). eco.tcl now reads the final report's SPEF. ECO_ROUTE_ALL=1 routes every signal net again from its
# global guides, as run top-11 did.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco nets unrouted to route again from their guides: $unrouted"
}

# Clock nets with wires are fixed for the router. Run top-18's route, with the clock nets free, cut the trunk of 21
# wide clock nets: clock_root_net lost its M4 run from 158.3 to 210.9 um and ended in a lone point, and the sign-off
# found those nets open and without parasitics. The router treats a net whose first path is FIXED as fixed and never
# rips it up. The nets of the clock that the ECO unrouted have no wires and are routed as before.
# In run top-19 the router then kept the clock wires but did not hold the signal wires that it routed to their rules:
# sign-off found 163 spacing markers and 2 shorts between them that the router's markers did not name. The cause: the
# router reads a stored wire's paths at the layer's default width and drops the width of the net's rule, so a 72 nm
# clock_trunk wire on M4 reads as 24 nm, and a signal wire two tracks away (48 nm from the real edge, against the
# 72 nm that the kit's spacing table asks beside wide metal) or one track away (a short) looks clean to it. A patch
# (RECT) keeps its stored size. The router's checker run alone on run top-19's database (drt::check_drc over
# 20 x 20 um at 240, 80 um) read 14 markers, none of them beside a clock wire, with the clock wires as stored or
# fixed; with one patch over every non-via shape of each net with a rule, it read 57, among them the sign-off's
# clock-to-signal markers of that window (run drc-width-probe). So each fixed wire with a rule is given such patches
# for the route, and written back without them after it.
set ::env(POST_DRT_LIBRARY) 1
source $::env(POST_DETAIL_ROUTE_TCL)
unset ::env(POST_DRT_LIBRARY)

proc eco_route_retype {wire type} {
  set entries {}
  foreach entry [post_drt_decode $wire] {
    switch -- [lindex $entry 0] {
      PATH - JUNCTION { lset entry 2 $type }
      SHORT - VWIRE { lset entry 3 $type }
    }
    lappend entries $entry
  }
  post_drt_encode $wire $entries {}
}

set fixed_clocks {}
set stored [dict create]
set patched 0
set tech [ord::get_db_tech]
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {[$net getSigType] eq "CLOCK" && $wire ne "NULL"} {
    set original [post_drt_decode $wire]
    dict set stored [$net getName] $original
    eco_route_retype $wire FIXED
    if {[$net getNonDefaultRule] ne "NULL"} {
      # one FIXED patch the size of each stored non-via shape, at its lower left corner
      set entries [post_drt_decode $wire]
      set k 0
      foreach box [post_drt_wire_boxes $wire] {
        lassign $box layer xlo ylo xhi yhi
        lappend entries [list PATH [$tech findLayer $layer] FIXED] [list POINT eco_wide_$k $xlo $ylo] \
          [list RECT 0 0 [expr {$xhi - $xlo}] [expr {$yhi - $ylo}]]
        incr k
      }
      post_drt_encode $wire $entries {}
      incr patched
    }
    lappend fixed_clocks $net
  }
}
puts "eco clock nets fixed for the route: [llength $fixed_clocks], of them given their rule's width as patches: $patched"

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# each fixed net is written back as it was stored before the route, without the patches; a fixed net that the route
# changed all the same would lose that change here, and is named in the log
set changed_fixed 0
foreach net $fixed_clocks {
  set wire [$net getWire]
  set original [dict get $stored [$net getName]]
  set now [post_drt_decode $wire]
  set kept [lrange $now 0 [expr {[llength $original] - 1}]]
  set fixed_original {}
  foreach entry $original {
    switch -- [lindex $entry 0] {
      PATH - JUNCTION { lset entry 2 FIXED }
      SHORT - VWIRE { lset entry 3 FIXED }
    }
    lappend fixed_original $entry
  }
  if {$kept ne $fixed_original} {
    puts "eco fixed clock net changed by the route: [$net getName]"
    incr changed_fixed
  }
  post_drt_encode $wire $original {}
}
puts "eco fixed clock nets changed by the route: $changed_fixed"

# the minimum-area patches that stick out of wide clock wires, as after the top's own route
source $::env(POST_DETAIL_ROUTE_TCL)

set after [wires]
set routed 0
set changed 0
dict for {name wire} $after {
  if {![dict exists $before $name]} {
    incr routed
  } elseif {[dict get $before $name] ne $wire} {
    incr changed
  }
}
puts "eco nets routed that had no wires: $routed, routed nets whose wires changed: $changed,\
  unchanged: [expr {[dict size $after] - $routed - $changed}]"

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
