# Second pass of the B0 ECO on its own routed database: the new cells are sized on the extracted parasitics of their
# routed nets, every cell of the base held untouchable, and the nets of the resized cells are routed again beside
# the kept wires. The first pass repaired the new logic on placement estimates; with only the changed nets routed,
# that left 37 pins of new nets over the slew limit (b0_cell_137/A at 399 ps) and -91.8 ps of setup on the new
# saved-tail compare into u_queue.count (run b0-8), on INVx1, AND5x1 and AO22x1 drivers of 11 to 25 fF. Sizing adds
# no cell; a buffer is added only where a held base cell drives new loads over the slew limit.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
unset -nocomplain ::env(FLOW_TEST_FREE)
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# the new flops take the scan twins of DFFHQNx2 and x3 as in the ECO step
unset_dont_use {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set_case_analysis 0 [get_ports {scan_en test_mode}]

proc report_size {stage} {
  puts "eco size: $stage"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  puts "slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
}
report_size "before"

# fill leaves first, since a held cell can't be removed
remove_fillers

# the B0 ECO's own cells (b0_cell_*, b0_feed_*, b0_repair_*, the new flops of the plan and the swept gates that the
# plan reused in place) may change; every other cell is held
set eco_names [dict create]
set reused_file [open $::env(RESULTS_DIR)/eco_reused.txt]
foreach name [split [string trim [read $reused_file]] \n] {
  if {$name ne ""} {
    dict set eco_names $name 1
  }
}
close $reused_file
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "flop"} {
    dict set eco_names [lindex $fields 1] 1
    dict set eco_names [string map {\\ {}} [lindex $fields 1]] 1
  }
}
close $plan
proc eco_cell {name} {
  expr {[string match b0_* $name] || [dict exists $::eco_names $name]}
}

set block [ord::get_db_block]
set new {}
foreach inst [$block getInsts] {
  if {[eco_cell [$inst getName]]} {
    lappend new $inst
  } else {
    $inst setDoNotTouch 1
  }
}
puts "eco size: [llength $new] cells of the ECO may be sized"

proc masters {} {
  set found [dict create]
  foreach inst $::new {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[lmap term [$inst getITerms] {
      set net [$term getNet]
      expr {$net eq "NULL" ? "-" : [$net getName]}
    }]]
  }
  return $found
}
set before [masters]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# drivers of pins over the slew limit, sized up a step at a time on their extracted wires (the ECO's cells only)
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
      if {[string match $pattern $candidate_name] && ![regexp {^SDFHx[23]_} $candidate_name]} {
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
proc slew_violators {} {
  set report $::env(OBJECTS_DIR)/6_0_size_slew.rpt
  report_check_types -max_slew -violators > $report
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

# the worst pin's limit, which the Liberty gives
proc slew_limit {} {
  set report $::env(OBJECTS_DIR)/6_0_size_limit.rpt
  report_check_types -max_slew > $report
  set stream [open $report]
  set limit ""
  while {[gets $stream line] >= 0} {
    if {$limit eq ""} {
      regexp {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $line -> limit
    }
  }
  close $stream
  if {$limit eq ""} {
    error "eco size: no slew limit in $report"
  }
  return $limit
}

# The ECO's drivers are sized to SLEW_MARGIN under the limit, since their nets are routed again after this pass and
# the setup repair may size their loads up: in run b0-10 b0_feed_2 was sized to BUFx4, and its net read 326 ps against
# 320 ps at sign-off.
set slew_limit [slew_limit]
proc size_slew_drivers {} {
  set_max_transition [expr {$::slew_limit * (1 - $::env(SLEW_MARGIN) / 100.0)}] [current_design]
  set sized 0
  for {set round 0} {$round < 4} {incr round} {
    set drivers {}
    foreach name [slew_violators] {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
        set inst [get_full_name [get_cells -of_objects $driver]]
        if {[eco_cell $inst] && $inst ni $drivers} {
          lappend drivers $inst
        }
      }
    }
    set changed_round 0
    foreach inst $drivers {
      set cell [get_lib_cells -of_objects [get_cells $inst]]
      set next [next_size $cell]
      if {$next ne "" && [replace_cell $inst [get_name $next]]} {
        puts "eco size: slew driver $inst [get_name $cell] to [get_name $next]"
        incr sized
        incr changed_round
      }
    }
    if {$changed_round == 0} {
      break
    }
  }
  set_max_transition $::slew_limit [current_design]
  puts "eco size: slew drivers sized up: $sized"
}
size_slew_drivers
report_size "after slew driver sizing"

# Pins still over the limit on a net whose driver is a base cell, which is held: first the ECO's loads on that net move
# behind a new buffer beside the driver, so that the base driver sees its own loads and a short wire again; where pins
# are still over, every load of the net moves behind a buffer there too. A buffer at the new loads' centre left the
# long wire on the held driver, and four nets took a second buffer in run top-16.
proc held_driver_nets {} {
  set found {}
  foreach name [slew_violators] {
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [eco_cell [get_full_name [get_cells -of_objects $driver]]]} {
      continue
    }
    if {[get_full_name $net] ni $found} {
      lappend found [get_full_name $net]
    }
  }
  return $found
}
proc centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
}
set split 0
foreach step {new all} {
  foreach net [held_driver_nets] {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      if {$step eq "all" || [eco_cell [get_full_name [get_cells -of_objects $pin]]]} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} {
      continue
    }
    set location [centre [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    # the held cells of the net are let go for the insertion alone, which rewires their pins but neither moves nor
    # resizes them
    set freed {}
    foreach pin [get_pins -of_objects [get_nets $net]] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend freed $inst
      }
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $loads -location $location \
      -buffer_name b0_size_$split -net_name b0_size_$split
    foreach inst $freed {
      $inst setDoNotTouch 1
    }
    puts "eco size: net $net: [llength $loads] loads ($step) behind b0_size_$split at $location"
    incr split
  }
}

# Pins still over the limit on a net whose driver is one of the ECO's cells at the largest size of its family: every
# load moves behind a buffer halfway along the net (the sign-off of the B0 slice at commit 639c259 read 369 ps behind
# b0_cell_59, a NOR2x2, and 341 ps behind b0_cell_56, an AOI211x1)
set topped {}
foreach name [slew_violators] {
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  if {![eco_cell [get_full_name $cell]] || [next_size [get_lib_cells -of_objects $cell]] ne ""} {
    continue
  }
  if {[get_full_name $net] ni $topped} {
    lappend topped [get_full_name $net]
  }
}
foreach net $topped {
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  set location [centre [get_pins -of_objects [get_nets $net]]]
  set freed {}
  foreach pin $loads {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend freed $inst
    }
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $loads -location $location \
    -buffer_name b0_size_$split -net_name b0_size_$split
  foreach inst $freed {
    $inst setDoNotTouch 1
  }
  puts "eco size: net $net: [llength $loads] loads behind b0_size_$split at $location, its driver at full size"
  incr split
}

set new {}
foreach inst [$block getInsts] {
  if {[eco_cell [$inst getName]]} {
    lappend new $inst
  }
}

puts "eco size: load splits: $split"
report_size "after load splits"

# setup by sizing and pin swaps on the ECO's cells, on the extracted wires of the unchanged nets
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
report_size "after setup sizing"
size_slew_drivers
report_size "after slew driver sizing again"
report_checks -path_delay max -group_path_count 3 -format end

# Base paths under the margin: held cells on them may be sized, in place only. The first pass's route reroutes
# unchanged nets beside its violations (642 in run b0-8), which took a base path from +8.0 ps to -0.5 ps at sign-off
# (u_ret_map.slot_valid[2] to u_ret_map.fr_tag[77]) with no cell of the ECO on it. Registers, clock gates, latches,
# macros and clock-net cells stay held. A cell that grows keeps its origin, and stays grown only where the sites it
# grows into are empty; otherwise it takes its old size back, so that no cell of the base moves.
set base_margin $::env(ECO_BASE_SETUP_MARGIN)
set base_free [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $base_margin] {
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [$inst getName]
    if {[eco_cell $name] || [dict exists $base_free $name] || [[$inst getMaster] isBlock] || \
        [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_cell 0
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      continue
    }
    dict set base_free $name [[$inst getMaster] getName]
    $inst setDoNotTouch 0
  }
}
puts "eco size: held cells on base paths under $base_margin ps let go for sizing in place: [dict size $base_free]"
set base_sized {}
if {[dict size $base_free]} {
  repair_timing -setup -setup_margin $base_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap -skip_vt_swap -skip_crit_vt_swap -verbose
  set core [$block getCoreArea]
  set reverted 0
  dict for {name master} $base_free {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq $master} {
      $inst setDoNotTouch 1
      continue
    }
    # the grown cell's box at its old origin against every other cell and the core
    lassign [$inst getLocation] x y
    set x1 [expr {$x + [[$inst getMaster] getWidth]}]
    set y1 [expr {$y + [[$inst getMaster] getHeight]}]
    set clear [expr {$x1 <= [$core xMax]}]
    foreach other [$block getInsts] {
      if {!$clear} break
      if {$other eq $inst} continue
      set box [$other getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
        set clear 0
      }
    }
    if {$clear} {
      puts "eco size: base cell $name $master to [[$inst getMaster] getName] in place"
      lappend base_sized $inst
    } else {
      replace_cell $name $master
      incr reverted
    }
    $inst setDoNotTouch 1
  }
  puts "eco size: base cells sized in place: [llength $base_sized], sizes taken back for want of room: $reverted"
}
report_size "after sizing in place on base paths"
report_checks -path_delay max -group_path_count 3 -format end

# legalization of the resized cells alone, every other cell locked
set after [masters]
set changed {}
dict for {name cell} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
    lappend changed [$block findInst $name]
  }
}
puts "eco size: cells resized, with swapped pins or new: [llength $changed]"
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
# the base cells sized in place were held where they stand; their nets are routed again with the others
lappend changed {*}$base_sized

# the nets of the changed cells lose their wires and are routed again beside the others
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
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco size: nets to route again: [llength $nets], wires removed: $destroyed"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_size.rpt
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
write_db $::env(RESULTS_DIR)/6_0_size.odb
source [file join [file dirname [info script]] eco_route.tcl]
