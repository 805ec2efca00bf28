# both corners, each with the routed parasitics of the source database
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_SOURCE)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
unset -nocomplain ::env(FLOW_TEST_FREE)
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# the new flops may take the scan twins of DFFHQNx2 and x3, which the list bars with every scan cell, so that a new
# register with many loads is sized rather than buffered
unset_dont_use {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

set block [ord::get_db_block]
set db [ord::get_db]

proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  foreach term [$net getBTerms] {
    lappend loads [$term getName]
  }
  return [lsort $loads]
}

proc connectivity {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms [lmap term [$net getITerms] {expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"}}]
    dict set found [$net getName] [lsort [concat $terms [lmap term [$net getBTerms] {$term getName}]]]
  }
  return $found
}

# the detailed router writes every net's wire again, so a wire is compared by its length and size, not its id
# a net's wire length: the router writes every net's wires again in its own order, so the count of wire entries
# differs on nets it did not touch (run eco-probe)
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [$wire length]
}

# start state
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before [connectivity]
set loads_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set loads_before [$net getName] [llength [net_loads $net]]
}
set shapes_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  dict set shapes_before [$net getName] [wire_shape $net]
}

# the global router watches every edit from here on, and reroutes the changed nets at the end
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# netlist edits from the plan that eco_cones.py wrote
set plan [open $::env(ECO_PLAN)]
set new_nets [dict create]
set new_cells {}
set new_flops {}
set rewired {}

proc plan_net {token} {
  global block new_nets
  set kind [lindex [split $token :] 0]
  set name [string range $token [expr {[string length $kind] + 1}] end]
  if {$kind eq "new"} {
    return [dict get $new_nets $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the database has no net $name"
  }
  return $net
}

proc plan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

while {[gets $plan line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      dict set new_nets [lindex $fields 1] [odb::dbNet_create $block [lindex $fields 1]]
    }
    cell {
      set inst [odb::dbInst_create $block [plan_master [lindex $fields 2]] [lindex $fields 1]]
      foreach connection [lrange $fields 3 end] {
        set pin [string range $connection 0 [expr {[string first = $connection] - 1}]]
        [$inst findITerm $pin] connect [plan_net [string range $connection [expr {[string first = $connection] + 1}] end]]
      }
      lappend new_cells $inst
    }
    flop {
      set inst [odb::dbInst_create $block [plan_master [lindex $fields 2]] [lindex $fields 1]]
      set references {}
      foreach connection [lrange $fields 3 end] {
        set pin [string range $connection 0 [expr {[string first = $connection] - 1}]]
        set value [string range $connection [expr {[string first = $connection] + 1}] end]
        if {$pin eq "ref"} {
          lappend references [$block findInst $value]
        } else {
          [$inst findITerm $pin] connect [plan_net $value]
        }
      }
      lappend new_cells $inst
      lappend new_flops [list $inst $references]
    }
    rewire {
      lassign $fields kind name pin token
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: the database has no instance $name"
      }
      set term [$inst findITerm $pin]
      set old [$term getNet]
      $term disconnect
      $term connect [plan_net $token]
      lappend rewired $old
    }
    default {
      error "eco: cannot read the plan line: $line"
    }
  }
}
close $plan
puts "eco: [dict size $new_nets] nets, [llength $new_cells] cells of which [llength $new_flops] flops, [llength $rewired] endpoints rewired"

# dead gates: drivers of nets that lost their last load, back through their inputs
set removed {}
set removed_names {}
set swept {}
set empty_nets {}
set candidates [lmap net $rewired {expr {$net eq "NULL" ? [continue] : [$net getName]}}]
while {[llength $candidates] > 0} {
  set net [$block findNet [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$net eq "NULL" || [llength [net_loads $net]] > 0} continue
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} continue
    set outputs_used 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [net_loads [$term getNet]]] > 0} {
        set outputs_used 1
      }
    }
    if {$outputs_used} continue
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [[$term getNet] getName]
      }
    }
    lappend removed "[$inst getName] ([$master getName])"
    lappend removed_names [$inst getName]
    lappend swept [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    lappend candidates {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend empty_nets [$net getName]
  }
}
puts "eco: [llength $removed] dead cells removed"
foreach name $removed {
  puts "  removed $name"
}

# feed buffers: an existing net that gains four or more loads, counted after the sweep, drives its new loads through
# one new buffer beside its driver, which the repair below sizes or splits, since no start cell is sized and no
# existing net is buffered; the sweep takes about as many loads off the pointer and count registers' outputs as the
# plan puts on them (run top-16: 24 nets gained four or more new loads, 11 of them four or more in all)
set gained [dict create]
foreach inst $new_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term isInputSignal] && [dict exists $nets_before [$net getName]]} {
      dict lappend gained [$net getName] $term
    }
  }
}
set feeds {}
dict for {name terms} $gained {
  set net [$block findNet $name]
  if {[llength [net_loads $net]] - [dict get $loads_before $name] < 4} continue
  set feed [odb::dbInst_create $block [plan_master BUFx2_ASAP7_75t_L] b0_feed_[llength $feeds]]
  set feed_net [odb::dbNet_create $block b0_feed_net_[llength $feeds]]
  [$feed findITerm A] connect $net
  [$feed findITerm Y] connect $feed_net
  foreach term $terms {
    $term disconnect
    $term connect $feed_net
  }
  lappend new_cells $feed
  lappend feeds $feed
}
puts "eco: [llength $feeds] feed buffers"

# placement of the new cells alone, every other cell locked
# the global placer spreads them at the flow's density from their neighbours' centre: packed into a room beside the
# queue macro, 401 new cells left 1,186 routing violations after nine iterations of detailed routing
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  $inst setPlacementStatus NONE
}
global_placement -incremental -density $::env(PLACE_DENSITY) -skip_io
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# clock leaves and scan chains for the new flops
# the flops on one clock share the leaf and scan enable net of the register nearest their centre, and join the chain
# of the nearest scan flop as one run ahead of it, so that few existing nets change
proc distance {a b} {
  lassign [$b getLocation] bx by
  return [expr {abs([lindex $a 0] - $bx) + abs([lindex $a 1] - $by)}]
}

proc nearest {point candidates} {
  set best ""
  foreach candidate $candidates {
    set candidate_distance [distance $point $candidate]
    if {$best eq "" || $candidate_distance < $best_distance} {
      set best $candidate
      set best_distance $candidate_distance
    }
  }
  return $best
}

set chains [dict create]
set chain_of [dict create]
set chain_file [open $::env(ECO_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain ([0-9]+) clock (\S+) flops ([0-9]+)} $line -> chain clock count]} {
    dict set chains $chain {}
  } elseif {[string trim $line] ne ""} {
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      error "eco: scan flop [string trim $line] is not in the database"
    }
    dict lappend chains $chain $inst
    dict set chain_of $inst $chain
  }
}
close $chain_file

set groups [dict create]
foreach entry $new_flops {
  lassign $entry inst references
  dict lappend groups [lsort $references] $inst
}
dict for {references flops} $groups {
  set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
  set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
  set centre [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
  set reference [nearest $centre $references]

  set open {}
  dict for {chain members} $chains {
    if {[llength $members] + [llength $flops] <= $::env(SCAN_CHAIN_LIMIT)} {
      lappend open {*}$members
    }
  }
  set next [nearest $centre $open]
  if {$next eq ""} {
    error "eco: no scan chain has room for [llength $flops] flops"
  }
  set chain [dict get $chain_of $next]

  # the run ends at the flop nearest the chain's next flop
  set order [lsort -command [list apply {{point a b} {expr {[distance $point $b] - [distance $point $a]}}} \
    [$next getLocation]] $flops]
  set position [lsearch -exact [dict get $chains $chain] $next]
  set next_input [$next findITerm SI]
  set previous [$next_input getNet]
  foreach inst $order {
    [$inst findITerm CLK] connect [[$reference findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$reference findITerm SE] getNet]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    dict set chain_of $inst $chain
    puts "eco: [$inst getName] on [[[$inst findITerm CLK] getNet] getName], chain $chain"
  }
  $next_input disconnect
  $next_input connect $previous
  dict set chains $chain [linsert [dict get $chains $chain] $position {*}$order]
  puts "eco: [llength $flops] flops on the clock leaf of [$reference getName], chain $chain ahead of [$next getName]"
  foreach inst $flops {
    $inst setLocation {*}[$reference getLocation]
  }
}

# the new flops sit by the register whose leaf they share, so that the leaf's wires stay short, and each feed buffer
# by its driver, so that the held driver's net stays short; the other new cells are placed again around them
foreach feed $feeds {
  set driver [[$feed findITerm A] getNet]
  foreach term [$driver getITerms] {
    if {[$term isOutputSignal]} {
      $feed setLocation {*}[[$term getInst] getLocation]
    }
  }
  foreach term [$driver getBTerms] {
    lassign [$term getFirstPinLocation] found x y
    if {$found} {
      $feed setLocation $x $y
    }
  }
  $feed setPlacementStatus PLACED
}

# swept gates reused in place
# A planned gate takes the name, origin and orientation of a swept gate of its own master within ECO_REUSE_DISTANCE
# (um) of where the placer put it, nearest pairs first. The base cell then stays where it was and only its wiring
# changes, so it is neither added nor moved.
set reused [dict create]
set reuse_distance [expr {round($::env(ECO_REUSE_DISTANCE) * [$block getDbUnitsPerMicron])}]
set pairs {}
foreach inst $new_cells {
  if {![string match b0_cell_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  foreach entry $swept {
    lassign $entry name master location
    if {$master ne [[$inst getMaster] getName]} continue
    set gap [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$gap <= $reuse_distance} {
      lappend pairs [list $gap $inst $entry]
    }
  }
}
set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair gap inst entry
  lassign $entry name master location orient
  if {[dict exists $reused $inst] || [dict exists $taken $name]} continue
  dict set taken $name 1
  dict set reused $inst $name
  puts "eco: [$inst getName] reuses $name ($master) [format %.2f [expr {double($gap) / [$block getDbUnitsPerMicron]}]] um away"
  $inst rename $name
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
puts "eco: swept gates reused in place: [dict size $reused] of [llength $swept]"
set reused_names [dict create]
dict for {inst name} $reused {
  dict set reused_names $name 1
}
set reused_file [open $::env(RESULTS_DIR)/eco_reused.txt w]
foreach name [lsort [dict keys $reused_names]] {
  puts $reused_file $name
}
close $reused_file

set flop_insts [lmap entry $new_flops {lindex $entry 0}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ([dict exists $cells_before [$inst getName]] || $inst in $flop_insts
                                                 || $inst in $feeds)} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  if {$inst ni $flop_insts && $inst ni $feeds && ![dict exists $reused $inst]} {
    $inst setPlacementStatus NONE
  }
}
global_placement -incremental -density $::env(PLACE_DENSITY) -skip_io
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# repair of the new logic, first on placement parasitics and again on global routes
# every start cell, and every net that existed or reaches a start cell, is untouchable, so that sizing acts on new
# cells alone and buffers go between new cells alone: the first routed B0 database, repaired by sizing alone on
# wire-load estimates, had 365 pins over the slew limit and -352 ps of setup at sign-off, behind start cells that had
# gained up to 34 loads
proc repair_new_logic {parasitics} {
  global block cells_before nets_before new_cells repair_index reused_names
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && ![dict exists $reused_names [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set touches_start [dict exists $nets_before [$net getName]]
    foreach term [$net getITerms] {
      set name [[$term getInst] getName]
      if {[dict exists $cells_before $name] && ![dict exists $reused_names $name]} {
        set touches_start 1
      }
    }
    if {$touches_start} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  estimate_parasitics $parasitics
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  repair_design -slew_margin $::env(SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning -skip_buffer_removal
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && $inst ni $new_cells && ![string match b0_repair_* [$inst getName]]} {
      $inst rename b0_repair_$repair_index
      incr repair_index
    }
  }
}

# legalization of the new cells, every other cell locked
# a reused gate that the repair resized is legalized with the new cells
proc legalize_new_cells {} {
  global block cells_before reused_names
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && (![dict exists $reused_names $name] || [lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set repair_index 0
repair_new_logic -placement
legalize_new_cells

# the changed nets: new ones and every net whose pins changed
set nets_after [connectivity]
set changed {}
dict for {name terms} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
    lappend changed $name
  }
}
set destroyed 0
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: changed nets [llength $changed], wires removed $destroyed"
foreach name $changed {
  puts "  net $name"
}
# without -allow_congestion the router also reroutes every net through a congested cell of its grid
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# nets left without pins go once the global router has finished with them; it crashed on nets destroyed under it
foreach name [lsort -unique $empty_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# With ECO_ROUTE_ALL=1 every other signal net loses its wires as well and the slice is routed again (runs b0-4 to
# b0-7). Otherwise only the changed nets are routed beside the kept wires, which the router keeps on a database read
# from disk (run eco-probe).
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  # every other signal net loses its wires as well, and the slice is routed again: with the unchanged nets' wires kept,
  # the router stopped in its third iteration with DRT-1231 on the scan enable pin of a register that the ECO had not
  # touched, once a worker had ripped up that pin's wire, as it did at the top in run top-6
  set stripped 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  puts "eco: wires removed from $stripped more nets"

  # global route of the whole slice, and the new logic repaired again on its parasitics: the placement estimate read
  # 40 fF on a feed net whose 24 loads the placer had spread over 55 by 36 um, which was routed at 70 fF and 0.72 ns of
  # slew in run b0-4
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full.rpt
  global_route -start_incremental
  repair_new_logic -global_routing
  legalize_new_cells
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
}

# cells added and moved against the start
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added "$name ([[$inst getMaster] getName])"
    continue
  }
  lassign [dict get $cells_before $name] location master
  if {$location ne [$inst getLocation]} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized "$name ($master to [[$inst getMaster] getName])"
  }
}
puts "eco: cells added [llength $added], moved [llength $moved], resized [llength $resized], removed [llength $removed], reused in place [dict size $reused_names]"
foreach name $added {
  puts "  added $name"
}
foreach name $moved {
  puts "  moved $name"
}
foreach name $resized {
  puts "  resized $name"
}

# changed nets after the repairs
set nets_after [connectivity]
set changed {}
dict for {name terms} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
    lappend changed $name
  }
}
puts "eco: changed nets after repair [llength $changed]"

# every net to route needs guides
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2
      || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco: nets without guides: [lrange $unguided 0 9]"
}

# the start's wires and the changed nets, for the routing step's count of rerouted nets
set wires [open $::env(RESULTS_DIR)/eco_wires.tsv w]
dict for {name shape} $shapes_before {
  puts $wires "$name\t$shape\t[expr {$name in $changed}]"
}
close $wires

# scan chains with the new flops
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
  puts "eco: chain $chain, [llength $flops] flops"
  puts $report "chain $chain clock clk flops [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
}
close $report

# names that the sign-off's frozen check lets differ from the start: the new flops, which join a clock leaf, and the
# swept gates; a reused gate keeps its place and master, and the check fails a listed name that does not change
# a bracket or backslash would read as a pattern, so each run of them is written as *
set except {}
foreach entry $new_flops {
  lappend except [[lindex $entry 0] getName]
}
foreach name $removed_names {
  if {![dict exists $reused_names $name]} {
    lappend except $name
  }
}
set frozen [open $::env(RESULTS_DIR)/frozen.toml w]
puts $frozen "# written by eco_netlist.tcl from the B0 ECO on [file tail $::env(ECO_SOURCE)]/6_final.odb"
puts $frozen {[frozen]}
puts $frozen "except = \["
foreach name [lsort -unique $except] {
  puts $frozen "  \"[regsub -all {[][\\]+} $name *]\","
}
puts $frozen "\]"
close $frozen
puts "eco: [llength [lsort -unique $except]] names for the frozen check in frozen.toml"

write_db $::env(RESULTS_DIR)/6_0_eco.odb
