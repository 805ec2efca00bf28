# both corners, each with the routed parasitics of the source database
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
if {[info exists ::env(ECO_FROM_DEF)] && $::env(ECO_FROM_DEF)} {
  # a database read afresh from the routed DEF, so that its macros take the LEFs given now (the top's, whose
  # database was made with the placed slice's abstract: its obstructions stop short of the routed slice's metal)
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(ECO_SOURCE)/6_final.def
  # the DEF has no route guides: the detailed router needs them for every net it rips up, so they are copied
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $::env(ECO_SOURCE)/6_final.odb
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set copied 0
  foreach source_net [[[$source_db getChip] getBlock] getNets] {
    set net [$block findNet [$source_net getName]]
    if {$net eq "NULL"} {
      error "net [$source_net getName] of the source database is not in the DEF"
    }
    foreach guide [$source_net getGuides] {
      set via_layer [$guide getViaLayer]
      if {$via_layer ne "NULL"} {
        set via_layer [$tech findLayer [$via_layer getName]]
      }
      set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via_layer \
        [$guide getBox] [$guide isCongested]]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      incr copied
    }
  }
  odb::dbDatabase_destroy $source_db
  puts "route guides copied: $copied"
} else {
  read_db $::env(ECO_SOURCE)/6_final.odb
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

# functional mode
# the SDC takes the mean clock arrival when it is sourced, so it comes after the parasitics
unset -nocomplain ::env(FLOW_TEST_FREE)
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

proc connections {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap term [$inst getITerms] {
      set net [$term getNet]
      expr {$net eq "NULL" ? "-" : [$net getName]}
    }]
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}$nets]
  }
  return $found
}

# free rows for the resized cells and hold buffers
remove_fillers
set block [ord::get_db_block]
set before [connections]

# the global router has to watch every edit from here on, or the resizer's first swapMaster crashes it
source $::env(FASTROUTE_TCL)
# the level's own routing hooks, where it has them (the top's; the slice has none)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# clock buffers whose input slew is over ECO_CLOCK_SLEW ps (the top sets it): the far loads of each such net get a buffer
# of the net's driver type at their centre, so that the long branch is driven apart from the near loads
set clock_split {}
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set far [dict create]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ BUF*" clkbuf_*] -filter "direction == input"] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set index 0
  dict for {net pins} $far {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]]
    set y [ord::dbu_to_microns [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name clk_far_buffer_$index -net_name clk_far_$index
    puts "clock net $net: [llength $pins] loads over $::env(ECO_CLOCK_SLEW) ps moved to clk_far_buffer_$index ($cell at $x $y)"
    lappend clock_split clk_far_buffer_$index
    incr index
  }
}

# slew, capacitance and fanout, where the routed wires came out longer than their global routes
# (the top sets ECO_REPAIR_DESIGN; the slice's ECO ran without this step)
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  repair_design -verbose
  report_check_types -max_slew -max_capacitance -max_fanout
}

# setup, by sizing and pin swaps alone
# the rebuffering moves need global routes for every net, which a routed database read from disk does not have (RSZ-0074)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
report_worst_slack -max -digits 1
report_tns -max -digits 1

# hold, with scan_en and test_mode free, so that the shift paths are repaired too
# with them free the scan enable reaches the clock gates within a 1.25 ns cycle, a path that no sign-off mode has,
# so setup is judged from the functional mode above
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min -digits 1
report_tns -min -digits 1

# changed and new cells
set after [connections]
set changed {}
dict for {name cell} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
    lappend changed [$block findInst $name]
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    error "repair removed $name"
  }
}
puts "changed or new cells: [llength $changed]"

# cells in the rows within ECO_MACRO_HALO um of a macro (the top sets it to its macro grid's halo, inside which the
# core grid's M5 straps stop, so that those rows' rails have no via up): they move out, and the band is blocked
if {[info exists ::env(ECO_MACRO_HALO)]} {
  set halo [ord::microns_to_dbu $::env(ECO_MACRO_HALO)]
  set bands {}
  set blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set xl [expr {[$box xMin] - $halo}]
      set yl [expr {[$box yMin] - $halo}]
      set xh [expr {[$box xMax] + $halo}]
      set yh [expr {[$box yMax] + $halo}]
      # the rows along the macros' lower and upper edges; the drop there was 33 to 37% at sign-off (run top-5),
      # while the rows beside them in the channels stayed under 2%
      foreach band [list [list $xl $yl $xh [$box yMin]] [list $xl [$box yMax] $xh $yh]] {
        lappend bands $band
        lappend blockages [odb::dbBlockage_create $block {*}$band]
      }
    }
  }
  set cleared 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    foreach band $bands {
      lassign $band xl yl xh yh
      if {[$box xMax] > $xl && [$box xMin] < $xh && [$box yMax] > $yl && [$box yMin] < $yh} {
        if {$inst ni $changed} {
          lappend changed $inst
        }
        incr cleared
        break
      }
    }
  }
  puts "cells moved out of the macro halo: $cleared"
}

# legalization of the changed cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[info exists blockages]} {
  # the band's tap cells stay where they are, under the blockage, and the placer's own closing check counts them as
  # outside any row; the blockages go again once the cells have moved, and check_placement below judges the result
  if {[catch {detailed_placement} message]} {
    puts "detailed_placement: $message"
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
} else {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# rerouting of every net on a changed cell
set nets {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
set destroyed 0
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nets to reroute: [llength $nets], wires removed: $destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ECO_ROUTE_ALL (the top sets it): every signal net's wires go, and the detailed router routes the whole block again
# from the kept guides. Rerouting only the changed nets stopped in the router's second iteration at the top with
# DRT-1231 (a scan input of an untouched register without an access point, once a worker had ripped its old wire up),
# after 1 h 15 min; the router's first iteration had rerouted nearly the whole block anyway (33,148 violations).
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "every signal net to reroute: wires removed from $destroyed nets"
}

# the repaired database, from which the routing step (eco_route.tcl) can start again on its own
write_db $::env(RESULTS_DIR)/6_0_eco.odb
if {![info exists ::env(ECO_ROUTE_SEPARATE)] || !$::env(ECO_ROUTE_SEPARATE)} {
  source [file join [file dirname [info script]] eco_route.tcl]
}
