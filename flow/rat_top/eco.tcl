# libraries, both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_SOURCE)

# extracted parasitics: the final report's SPEF, extracted from the same database at both corners
# The session no longer extracts for itself. Extraction orders every net's wires again in the database, and the ECO's
# database then carried that order into the detailed route, which read the kept wires as violations: 5.4 million after
# the first iteration on run top-11's top, and 1.7 million on the routed slice against 834 without the extraction
# (run eco-probe, 1 net in 100 unrouted).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# layer RC of the estimates of the changed nets: the top's own, fitted to its extraction (make top-correlation)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRE_FINAL_REPORT_TCL)

# functional mode
# the SDC takes the mean clock arrival when it is sourced, so it comes after the parasitics
unset -nocomplain ::env(FLOW_TEST_FREE)
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)

proc report_eco {stage} {
  puts "eco $stage"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  puts "setup endpoints under 0: [sta::endpoint_violation_count max]"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "hold endpoints under 0: [sta::endpoint_violation_count min]"
  # the fanout count crashes this OpenSTA (CheckFanouts), so only slew and capacitance are counted
  puts "slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
  report_check_types -violators -max_slew -max_capacitance -max_count 5
}
report_eco "before repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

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

# free rows for resized and new cells
remove_fillers
set block [ord::get_db_block]
set before [connections]

# the global router has to watch every edit, or the resizer's first swapMaster crashes it
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# the trunk and the other shared clock nets carry their wide rule from the tree stage on (clock_tree.tcl), so the
# ECO no longer routes them again (run top-11's ECO rerouted every clock net and made u_control's registers late)

# Drivers over the slew or load limit are sized up a step at a time on their extracted wires, before any estimate
# replaces them: the resizer builds its buffer trees on Steiner estimates, and those missed most of the long routed
# nets that it found over the limit (37 of 81 pins left in a first trial).
proc violators {{check max_slew}} {
  set report $::env(OBJECTS_DIR)/6_0_eco_$check.rpt
  report_check_types -$check -violators > $report
  set pins {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $stream
  return $pins
}

proc next_size {cell} {
  set name [get_name $cell]
  if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_(\S+)$} $name -> family suffix]} {
    return ""
  }
  set area [get_property $cell area]
  set next ""
  foreach candidate [get_lib_cells ${family}x*_$suffix] {
    set candidate_name [get_name $candidate]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $candidate_name]} {
        set barred 1
      }
    }
    set candidate_area [get_property $candidate area]
    if {!$barred && $candidate_area > $area && ($next eq "" || $candidate_area < [get_property $next area])} {
      set next $candidate
    }
  }
  return $next
}

set sized 0
for {set round 0} {$round < 4} {incr round} {
  set drivers {}
  foreach name [concat [violators max_slew] [violators max_capacitance]] {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      if {[get_full_name $inst] ni $drivers} {
        lappend drivers [get_full_name $inst]
      }
    }
  }
  if {![llength $drivers]} {
    break
  }
  foreach inst $drivers {
    set cell [get_lib_cells -of_objects [get_cells $inst]]
    set next [next_size $cell]
    if {$next ne "" && [replace_cell $inst [get_name $next]]} {
      puts "eco slew: $inst [get_name $cell] to [get_name $next]"
      incr sized
    }
  }
}
puts "eco slew: drivers sized up: $sized"
report_eco "after driver sizing"

# Nets that the resizer changes are estimated from Steiner trees, the others keep their extracted parasitics. The
# global routes that repair_timing takes on a routed database can't be rebuilt here (RSZ-0074 at the first buffer,
# net22459: found route to 1 pins, expected 2), so its switch to them is held off while it runs.
est::set_parasitics_src placement
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
  return 0
}

# slew, capacitance and fanout, with the test inputs free: the resizer leaves nets held constant alone, and
# sign-off judges the slews of the scan enable tree in both modes
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Nets that came without wires take a placement estimate, in place of no parasitics or of the extracted ones of a net
# whose pins have changed. The estimator is set up by the first resizer command, so this follows repair_design.
set estimated 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"
      || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  est::estimate_parasitic_net [sta::find_net [$net getName]]
  incr estimated
}
puts "eco nets without wires estimated: $estimated"
report_eco "after repair_design"

# Loads still over the limit move behind a buffer of their net's driver cell at their centre. These are the scan
# enable tree's clock gate pins, whose nets the BUFx24 drivers, already the largest, can't drive within the limit at
# the fast corner (16 pins left in a first trial). A gate without a larger size takes a BUFx4f beside it for them
# (run top-18: an OA21x2 at 328 ps on an output register's D pin).
set far [dict create]
foreach name [violators] {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "input"} {
    dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set index 0
dict for {net pins} $far {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  if {![llength $driver]} {
    continue
  }
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  set xs {}
  set ys {}
  if {[string match BUF* $cell]} {
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  } else {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
    lappend xs $x
    lappend ys $y
    set cell BUFx4f_ASAP7_75t_L
  }
  set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
    -buffer_name eco_slew_$index -net_name eco_slew_$index
  puts "eco slew: net $net: [llength $pins] loads to eco_slew_$index ($cell at $x $y)"
  incr index
}
report_eco "after load split"

# setup by sizing, pin swaps and buffering
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning \
  -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose
report_eco "after setup repair"

# hold by buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_eco "after hold repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
rename design_is_routed {}
rename design_is_routed_checked design_is_routed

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
puts "eco changed or new cells: [llength $changed]"

# legalization of the changed cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a changed cell loses its wires, so that the detailed router routes it whole: the global router keeps
# a net's old route where its pins stay in their grid cells, and its old wires would then miss the moved pin.
set nets {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
}
# The nets that the top's own detailed route left with a marker lose their wires as well, so that the ECO's route
# takes them again from their guides; rect-only markers on M4 are left out, since post_drt.tcl dropped their patches
# after the route. Run top-17's route ended its twentieth iteration with 72 rect-only markers on M4 (26 patches on 21
# wide nets), 3 rect-only markers on M2 of one wide net and 2 spacing markers on M4 between shapes of one wide net.
if {[info exists ::env(ECO_DRC_REPORT)]} {
  set type ""
  set layer ""
  set marked {}
  set stream [open $::env(ECO_DRC_REPORT)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {on Layer (\S+)} $line -> layer] || ($type eq "Rect Only" && $layer eq "M4")} {
      continue
    }
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map [list "\\" ""] $name]]
        }
        if {$net eq "NULL"} {
          error "eco: net $name of the route's report not found"
        }
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && $net ni $nets} {
          lappend nets $net
          lappend marked [$net getName]
        }
      }
    }
  }
  close $stream
  puts "eco nets with markers of the route: [llength $marked] ([join $marked {, }])"
}
set destroyed 0
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco nets on changed cells: [llength $nets], wires removed: $destroyed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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
puts "eco nets to route: $unrouted"
if {[llength $unguided]} {
  error "nets without wires or guides: [lrange $unguided 0 9]"
}

write_db $::env(RESULTS_DIR)/6_0_eco.odb
