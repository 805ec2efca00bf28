# libraries, both corners, with the routed parasitics of the timing ECO's database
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
source $::env(LAYER_PARASITICS_FILE)

# functional mode
# the SDC takes the mean clock arrival when it is sourced, so it comes after the parasitics
unset -nocomplain ::env(FLOW_TEST_FREE)
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

proc report_b0 {stage} {
  puts "eco_b0 $stage"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  puts "setup endpoints under 0: [sta::endpoint_violation_count max]"
  report_checks -path_delay max -corner slow -format end -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "hold endpoints under 0: [sta::endpoint_violation_count min]"
  report_checks -path_delay min -corner fast -format end -digits 1
  puts "slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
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
  return $loads
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

report_b0 "start"

# start state
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before [connectivity]

# the global router watches every edit from here on, and routes the changed nets at the end
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
# the B0 slice's abstract against the base slice's, which the database holds: obstructions where it reaches further
source $::env(ECO_SLICE_ABSTRACT_TCL)
global_route -start_incremental
eco_abstract_unwire

# scan chains of the start
set chains [dict create]
set chain_clocks [dict create]
set chain_of [dict create]
set chain_file [open $::env(ECO_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain ([0-9]+) clock (\S+) flops ([0-9]+)} $line -> chain clock count]} {
    dict set chains $chain {}
    dict set chain_clocks $chain $clock
  } elseif {[string trim $line] ne ""} {
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      error "eco_b0: scan flop [string trim $line] is not in the database"
    }
    dict lappend chains $chain $inst
    dict set chain_of $inst $chain
  }
}
close $chain_file
set lengths_before [dict create]
dict for {chain flops} $chains {
  dict set lengths_before $chain [llength $flops]
}

# netlist edits from the plan that eco_cones.py wrote
proc plan_net {token} {
  global block new_nets
  set kind [lindex [split $token :] 0]
  set name [string range $token [expr {[string length $kind] + 1}] end]
  if {$kind eq "new"} {
    return [dict get $new_nets $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_b0: the database has no net $name"
  }
  return $net
}

set plan [open $::env(ECO_PLAN)]
set new_nets [dict create]
set new_cells {}
set rewired {}
set removals {}
while {[gets $plan line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      dict set new_nets [lindex $fields 1] [odb::dbNet_create $block [lindex $fields 1]]
    }
    cell {
      set master [[ord::get_db] findMaster [lindex $fields 2]]
      if {$master eq "NULL"} {
        error "eco_b0: no master [lindex $fields 2]"
      }
      set inst [odb::dbInst_create $block $master [lindex $fields 1]]
      foreach connection [lrange $fields 3 end] {
        set cut [string first = $connection]
        [$inst findITerm [string range $connection 0 [expr {$cut - 1}]]] connect \
          [plan_net [string range $connection [expr {$cut + 1}] end]]
      }
      lappend new_cells $inst
    }
    rewire {
      lassign $fields kind name pin token
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco_b0: the database has no instance $name"
      }
      set term [$inst findITerm $pin]
      lappend rewired [$term getNet]
      $term disconnect
      $term connect [plan_net $token]
    }
    remove {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} {
        error "eco_b0: the database has no instance [lindex $fields 1]"
      }
      lappend removals $inst
    }
    default {
      error "eco_b0: the top's plan has no such line: $line"
    }
  }
}
close $plan
puts "eco_b0: [dict size $new_nets] nets, [llength $new_cells] cells, [llength $rewired] endpoints rewired,\
  [llength $removals] flops to remove"

# removed flops leave their chains
# the next flop's scan input, or the chain's scan-out gate, takes the removed flop's scan input net; the hold buffers
# on either side stay in the path
set removed {}
set removed_names {}
set candidates {}
set empty_nets {}
foreach inst $removals {
  set name [$inst getName]
  if {![dict exists $chain_of $inst]} {
    error "eco_b0: $name is on no scan chain"
  }
  set chain [dict get $chain_of $inst]
  set members [dict get $chains $chain]
  set position [lsearch -exact $members $inst]
  if {$position == [llength $members] - 1} {
    set target [[$block findInst scan_out_gate_$chain] findITerm A]
  } else {
    set target [[lindex $members [expr {$position + 1}]] findITerm SI]
  }
  set output [[$inst findITerm QN] getNet]
  while {[$target getNet] ne $output} {
    set driver [driver_of [$target getNet]]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      error "eco_b0: the scan path of chain $chain does not reach $name from [[$target getInst] getName]"
    }
    set target [[$driver getInst] findITerm A]
  }
  set scan_input [[$inst findITerm SI] getNet]
  $target disconnect
  $target connect $scan_input
  puts "eco_b0: chain $chain, [[$target getInst] getName]/[[$target getMTerm] getName] takes [$scan_input getName]\
    past $name"
  dict set chains $chain [lreplace $members $position $position]

  lappend candidates [[[$inst findITerm D] getNet] getName]
  lappend empty_nets [$output getName]
  lappend removed "$name ([[$inst getMaster] getName])"
  lappend removed_names $name
  odb::dbInst_destroy $inst
}

# dead gates: drivers of nets that lost their last load, back through their inputs
lappend candidates {*}[lmap net $rewired {$net getName}]
set swept 0
while {[llength $candidates] > 0} {
  set net [$block findNet [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$net eq "NULL" || [llength [net_loads $net]] > 0} continue
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} continue
    set used 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [net_loads [$term getNet]]] > 0} {
        set used 1
      }
    }
    if {$used} continue
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend candidates [[$term getNet] getName]
      }
    }
    lappend removed "[$inst getName] ([$master getName])"
    lappend removed_names [$inst getName]
    incr swept
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend empty_nets [$net getName]
  }
}
puts "eco_b0: [llength $removed] cells removed, of which $swept gates without a load"
foreach name $removed {
  puts "  removed $name"
}

# a removed flop's output must have lost every load with the gates swept, or a pin would float
foreach name [lsort -unique $empty_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0 && [driver_of $net] eq "NULL"} {
    error "eco_b0: net $name has loads and no driver: [net_loads $net]"
  }
}

# slice outputs that the revision no longer reads keep their nets, without a load
set free_outputs [expr {[info exists ::env(ECO_FREE_OUTPUTS)] ? $::env(ECO_FREE_OUTPUTS) : ""}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $free_outputs {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} continue
    set net [$term getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [net_loads $net]]}]
    puts "eco_b0: [$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], $loads loads"
    if {$loads > 0} {
      error "eco_b0: [$inst getName]/$pin still has loads: [net_loads $net]"
    }
  }
}

# placement of the new cells alone, each at the centre of the pins that it connects, then legalized with every other
# cell locked
foreach inst $new_cells {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      set box [$other_inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
}

proc legalize_new_cells {} {
  global block cells_before
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
legalize_new_cells

# Every net whose pins changed loses its wires, so that the detailed router routes it whole: the global router keeps
# a net's old route where its pins stay in their grid cells, and the old wires would miss a new pin or end at a
# removed one.
proc changed_nets {} {
  global nets_before
  set changed {}
  dict for {name terms} [connectivity] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
      lappend changed $name
    }
  }
  return $changed
}

proc unwire {names} {
  global block
  set destroyed 0
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

set changed [changed_nets]
puts "eco_b0: changed nets [llength $changed], wires removed [unwire $changed]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# nets left without pins go once the global router has finished with them; it crashed on nets destroyed under it
foreach name [lsort -unique $empty_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Repair of the new logic on the placement estimate of the changed nets; every other net keeps its extracted
# parasitics. A net's estimate can only be made once a resizer command has set the estimator up (a crash in
# estimate_parasitic_net before), so repair_design comes first and the changed nets are estimated after it. Every
# start cell and every net of the start is untouchable, so that the repair sizes new cells and buffers new nets alone.
# The global routes that repair_timing switches to on a routed database can't be rebuilt here (RSZ-0074 in the top's
# timing ECO), so that switch is held off.
proc estimate_changed {} {
  global block
  set count 0
  foreach name [changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] < 2} continue
    est::estimate_parasitic_net [sta::find_net $name]
    incr count
  }
  puts "eco_b0: $count changed nets estimated"
}

proc report_new_paths {} {
  set outputs [get_pins -of_objects [get_cells $::env(ECO_PREFIX)_*] -filter "direction == output"]
  report_checks -path_delay max -corner slow -through $outputs -format end -group_path_count 8 -digits 1
  report_checks -path_delay min -corner fast -through $outputs -format end -group_path_count 8 -digits 1
}

est::set_parasitics_src placement
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
  return 0
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $nets_before [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
estimate_changed
report_b0 "after the edit, changed nets estimated"
report_new_paths
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_gate_cloning -skip_buffer_removal
# The registers that new cells drive take hold buffers at their inputs, which the resizer refuses on an untouchable
# load (RSZ-3009 on the thread's hold registers in run top-b0-2).
foreach net [$block getNets] {
  if {![dict exists $nets_before [$net getName]]} {
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        [$term getInst] setDoNotTouch 0
      }
    }
  }
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
estimate_changed
report_b0 "after repair"
report_new_paths
foreach object $held {
  $object setDoNotTouch 0
}
rename design_is_routed {}
rename design_is_routed_checked design_is_routed

legalize_new_cells
set changed [changed_nets]
puts "eco_b0: changed nets after repair [llength $changed], wires removed [unwire $changed]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt

# cells added, moved and resized against the start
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
puts "eco_b0: cells added [llength $added], moved [llength $moved], resized [llength $resized],\
  removed [llength $removed]"
foreach name $added {
  puts "  added $name"
}
foreach name $moved {
  puts "  moved $name"
}
foreach name $resized {
  puts "  resized $name"
}
if {[llength $resized]} {
  error "eco_b0: start cells were resized"
}

# every net without wires needs guides for the detailed router
set unrouted 0
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
}
puts "eco_b0: nets to route $unrouted"
if {[llength $unguided]} {
  error "eco_b0: nets without wires or guides: [lrange $unguided 0 9]"
}

# scan chains without the removed flops
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
  puts "eco_b0: chain $chain, [dict get $lengths_before $chain] flops before, [llength $flops] after"
  if {[llength $flops] > $::env(SCAN_CHAIN_LIMIT)} {
    error "eco_b0: chain $chain has [llength $flops] flops, more than $::env(SCAN_CHAIN_LIMIT)"
  }
  puts $report "chain $chain clock [dict get $chain_clocks $chain] flops [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
}
close $report

# names that the sign-off's frozen check lets differ from the start, each group with its reason
# a bracket or backslash would read as a pattern, so each run of them is written as *
set flop_count [llength $removals]
set groups [list \
  "removed flops, the state that the revision drops" [lrange $removed_names 0 [expr {$flop_count - 1}]] \
  "gates of the changed cones and of the removed state's cones, left without a load" \
  [lrange $removed_names $flop_count end] \
  "start cells that the legalization of the new cells moved" $moved]
set frozen [open $::env(RESULTS_DIR)/frozen.toml w]
puts $frozen "# written by eco_b0.tcl from the functional ECO on [file tail $::env(ECO_SOURCE)]/6_final.odb"
puts $frozen {[frozen]}
puts $frozen "except = \["
set count 0
foreach {reason names} $groups {
  puts $frozen "  # $reason"
  foreach name [lsort -unique $names] {
    puts $frozen "  \"[regsub -all {[][\\]+} $name *]\","
    incr count
  }
}
puts $frozen "\]"
close $frozen
puts "eco_b0: $count names for the frozen check in frozen.toml"

write_db $::env(RESULTS_DIR)/6_0_eco.odb
