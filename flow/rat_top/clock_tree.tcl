# core clock tree
# the tree is placed buffer by buffer here and the tree builder makes only the APB clock's, because the builder's
# last level reached the queues behind the north slice row by one long net each, 48 ps slower routed than estimated

set block [ord::get_db_block]
set db [ord::get_db]
set ::trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set ::tree_master [$db findMaster BUFx24_ASAP7_75t_L]
set ::leaf_buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_y [expr {([$core yMin] + [$core yMax]) / 2}]
set ::clock_nets {}
set ::leaf_buffer_nets {}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# macros with their halo, which no tree buffer may sit on
set ::blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::blockages [list [expr {[$box xMin] - [um 2.5]}] [expr {[$box yMin] - [um 2.5]}] \
      [expr {[$box xMax] + [um 2.5]}] [expr {[$box yMax] + [um 2.5]}]]
  }
}

# a point on a macro moves to the nearest edge of its halo
proc clear_of_macros {x y} {
  foreach box $::blockages {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# a buffer at x, y on the net parent, driving a new net of its own
proc add_buffer {master name parent x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  lassign [clear_of_macros $x $y] x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::clock_nets $net
  return $net
}

proc center {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc longer_axis {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$width >= $height ? 1 : 2}]
}

# k-means, seeded at quantiles along the longer side
proc clusters {sinks count} {
  set axis [longer_axis $sinks]
  set sorted [lsort -integer -index $axis $sinks]
  set centers {}
  for {set i 0} {$i < $count} {incr i} {
    set sink [lindex $sorted [expr {(2 * $i + 1) * [llength $sorted] / (2 * $count)}]]
    lappend centers [lrange $sink 1 2]
  }
  for {set iteration 0} {$iteration < 12} {incr iteration} {
    set parts [lrepeat $count {}]
    foreach sink $sinks {
      lassign $sink term x y
      set best 0
      set best_distance -1
      set i 0
      foreach center $centers {
        set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
        incr i
      }
      lset parts $best [concat [lindex $parts $best] [list $sink]]
    }
    set filled {}
    foreach part $parts {
      if {[llength $part]} {
        lappend filled $part
      }
    }
    set parts $filled
    set centers [lmap part $parts {center $part}]
  }
  return $parts
}

# a subtree of exactly levels tree buffers and one leaf buffer above every leaf driver
# sinks are {iterm x y} of leaf driver inputs; a node splits into four while its sinks fill more than one leaf buffer
proc build_subtree {parent name sinks levels} {
  if {$levels == 0} {
    set index 0
    foreach group [split_group [lmap sink $sinks {lindex $sink 0}] $::leaf_buffer_limit [um $::leaf_buffer_span]] {
      set points [lmap term $group {
        lassign [$term getAvgXY] found x y
        list $term $x $y
      }]
      lassign [center $points] x y
      set net [add_buffer $::leaf_buffer_master ${name}_$index $parent $x $y]
      lappend ::leaf_buffer_nets $net
      foreach term $group {
        $term disconnect
        $term connect $net
      }
      incr index
    }
    return
  }
  # as many compact clusters as leave about a leaf buffer's worth of leaf drivers after the levels below, two to six
  set parts [list $sinks]
  set count [llength $sinks]
  if {$count > $::leaf_buffer_limit} {
    set split [expr {int(ceil(pow(double($count) / $::leaf_buffer_limit, 1.0 / $levels)))}]
    set parts [clusters $sinks [expr {max(2, min(6, $split))}]]
  }
  set index 0
  foreach part $parts {
    lassign [center $part] x y
    set net [add_buffer $::tree_master ${name}_$index $parent $x $y]
    build_subtree $net ${name}_$index $part [expr {$levels - 1}]
    incr index
  }
}

# trunk
# buffers every 65 to 95 um along the south edge, up the channel west of the centre and along the spine, so that no
# trunk wire is long enough for the repair step to split it
set port_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set channel_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend channel_x [[$inst getBBox] xMax]
  }
}
set channel_x [lsort -integer -unique $channel_x]
set west_channel [expr {[lindex $channel_x 0] + [um 5.8]}]
set south_strip_y [expr {[$core yMin] + [um 4.0]}]
set leaves [lmap term [$port_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]

set net $port_net
set index 0
foreach {x y} [list $pin_x $south_strip_y $west_channel $south_strip_y $west_channel [expr {$spine_y - [um 64]}] \
    [expr {$west_channel + [um 24]}] $spine_y] {
  set net [add_buffer $::trunk_master clock_trunk_$index $net $x $y]
  incr index
}
set root [add_buffer $::trunk_master clock_root $net $center_x $spine_y]

# slice branch
# an H-tree: a BUFx24 at each quarter of the spine and one on the spine's centre line between each pair of slice
# clock pins, which it drives directly
set slices {}
foreach term $leaves {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend slices $term
  }
}
set quarter [expr {([$core xMax] - [$core xMin]) / 4}]
foreach side {west east} half_x [list [expr {$center_x - $quarter}] [expr {$center_x + $quarter}]] {
  set half_net [add_buffer $::tree_master slice_clock_$side $root $half_x $spine_y]
  dict set half_nets $side $half_net
  foreach pair {0 1} pair_x [list [expr {$half_x - $quarter / 2}] [expr {$half_x + $quarter / 2}]] {
    set pair_net [add_buffer $::tree_master slice_clock_${side}_$pair $half_net $pair_x $spine_y]
    foreach term $slices {
      lassign [$term getAvgXY] found x y
      if {abs($x - $pair_x) > $quarter / 2} continue
      $term disconnect
      $term connect $pair_net
    }
  }
}

# register groups
# every leaf driver with a register of the pool or the free lanes belongs to the pool's group, with the registers of
# other units that share it, so that paths between them share the tree down to the group buffer and lose no derate
# on it; the group is cut only where the spine's thirds part it (below)
set south_edge [expr {$spine_y - [um 58.0]}]
set north_edge [expr {$spine_y + [um 58.0]}]
set groups [dict create pool {} north {} south {} spine {}]
foreach term $leaves {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$term getAvgXY] found x y
  set linked 0
  foreach sink [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {[$sink isInputSignal] && [regexp {^u_(pool|free)\.} [[$sink getInst] getName]]} {
      incr linked
    }
  }
  if {$y > $north_edge} {
    set group north
  } elseif {$y < $south_edge} {
    set group south
  } elseif {$linked} {
    set group pool
  } else {
    set group spine
  }
  dict lappend groups $group [list $term $x $y]
}

set ::leaf_buffer_limit 8
set levels 2
set ::leaf_buffer_span 30.0
dict for {group sinks} $groups {
  puts "clk group $group: [llength $sinks] leaf drivers"
}

# register feeds
# three buffers on the root's net, at the spine's quarter points and its centre, where the channels between the
# slices open; every register group hangs on the feed nearest to it, so that no group net crosses a third of the spine
set feed_x [list [expr {$center_x - $quarter}] $center_x [expr {$center_x + $quarter}]]
set feeds {}
foreach x $feed_x side {west centre east} {
  lappend feeds [add_buffer $::tree_master clock_registers_$side $root $x [expr {$spine_y + [um 4.0]}]]
}
proc nearest {x points} {
  set best 0
  set index 0
  foreach point $points {
    if {abs($x - $point) < abs($x - [lindex $points $best])} {
      set best $index
    }
    incr index
  }
  return $best
}
proc bbox {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [format "%.0f..%.0f x %.0f..%.0f um" [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] \
    [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] \
    [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]]]
}

# spine groups
# the pool's leaf drivers of each third form one group; the rest of each third is cut into compact groups of about
# sixty leaf drivers
set index 0
foreach kind {pool spine} {
  set thirds [dict create]
  foreach sink [dict get $groups $kind] {
    dict lappend thirds [nearest [lindex $sink 1] $feed_x] $sink
  }
  foreach third [lsort -integer [dict keys $thirds]] {
    set sinks [dict get $thirds $third]
    set parts [list $sinks]
    if {$kind eq "spine" && [llength $sinks] > 90} {
      set parts [clusters $sinks [expr {int(round([llength $sinks] / 60.0))}]]
    }
    foreach part $parts {
      set name clock_${kind}_$index
      lassign [center $part] x y
      set net [add_buffer $::tree_master $name [lindex $feeds $third] $x $y]
      puts "clk group buffer $name: [llength $part] leaf drivers, [bbox $part], on feed $third"
      build_subtree $net $name $part $levels
      incr index
    }
  }
}

# channel taps
# the queues behind the north slice row and the few registers south of the spine are reached through the three
# channels between the slices, each by the channel nearest to it; each channel has a tap at its mouth in place of a
# group buffer, on the feed below it
set channels [lmap x [lrange $channel_x 0 end-1] {expr {$x + [um 5.8]}}]
foreach side {north south} mouth_y [list [expr {$north_edge - [um 4.0]}] [expr {$south_edge + [um 4.0]}]] {
  set regions [dict create]
  foreach sink [dict get $groups $side] {
    dict lappend regions [lindex $channels [nearest [lindex $sink 1] $channels]] $sink
  }
  set index 0
  dict for {channel sinks} $regions {
    set name clock_${side}_$index
    set net [add_buffer $::tree_master $name [lindex $feeds [nearest $channel $feed_x]] $channel $mouth_y]
    puts "clk tap $name: [llength $sinks] leaf drivers, [bbox $sinks]"
    build_subtree $net $name $sinks $levels
    incr index
  }
}

# wide wires on the shared nets
# the trunk, the root's net, the H-tree to the slice pins and the register feeds carry the clock of many sinks over
# 50 to 270 um; at the minimum width on M4 and M5 (19 to 20 ohm/um) they took 59 ps of wire delay in the trunk alone
# and a 146 ps slew out of the root's net (run clock-4). So do the channel taps, whose nets run about 100 um up or
# down a channel to the queues at the edges (54 ps of wire delay and a 171 ps slew on the north tap's net at the
# minimum width, run tree-1), and the group buffers and the first level below them, whose nets cross the crowded
# middle of the spine: on the global routes a group net of 51 um took 43 ps of wire delay and a 137 ps slew, and
# the registers spread 116 ps there against 67 ps at the placement estimate; with these nets wide as well, 60 ps
# and 65 ps (run tree-1). They are routed from the global route on at three times the width and twice the spacing;
# the rule deck forbids even multiples of the width (M4.W.3, run top-11). The placement estimate and the global
# route's both take the rule's width, so the sizing below sees these nets as they will be routed, except the four
# nets into the slices' clk pins, which the detailed route takes at the default width (pre_drt.tcl).
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width *3 -spacing *2
}
set wide {}
foreach net $::clock_nets {
  if {[regexp {^(clock_trunk_[0-9]+|clock_root|slice_clock_(west|east)(_[01])?|clock_registers_(west|centre|east)|clock_(pool|spine|north|south)_[0-9]+(_[0-9]+)?)_net$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend wide [$net getName]
  }
}
puts "clk wide nets: [llength $wide] ([join $wide {, }])"
# sizes
# a leaf buffer below pass-through levels or with few leaf drivers comes early, and so does a leaf driver with few
# registers, so leaf buffers and then leaf drivers step a size down or up until the registers below each arrive
# within 5 ps of the median
set leaf_buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set leaf_driver_sizes [list {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f} {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}]
set_propagated_clock [all_clocks]
set ::register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || $term eq "" || [$term getNet] eq "NULL"} continue
  dict lappend ::register_pins [[$term getNet] getName] $pin
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
}

proc register_times {net} {
  if {[dict exists $::register_pins [$net getName]]} {
    return [lmap pin [dict get $::register_pins [$net getName]] {get_property $pin arrival_max_rise}]
  }
  set times {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    lappend times {*}[register_times [$output getNet]]
  }
  return $times
}

proc balance {nets passes label families} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set middles {}
    foreach net $nets {
      set times [register_times $net]
      lappend middles [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    }
    set sorted [lsort -real $middles]
    set target [lindex $sorted [expr {[llength $sorted] / 2}]]
    set moved 0
    foreach net $nets middle $middles {
      set driver [driver_of $net]
      set name [string map {_ASAP7_75t_L ""} [[$driver getMaster] getName]]
      foreach family $families {
        set size [lsearch $family $name]
        if {$size >= 0} break
      }
      if {$middle < $target - 5.0 && $size > 0} {
        incr size -1
      } elseif {$middle > $target + 5.0 && $size < [llength $family] - 1} {
        incr size
      } else {
        continue
      }
      $driver swapMaster [[ord::get_db] findMaster [lindex $family $size]_ASAP7_75t_L]
      incr moved
    }
    puts [format "clk %s, pass %d: registers %.1f to %.1f ps, target %.1f ps, %d resized" $label $pass \
      [lindex $sorted 0] [lindex $sorted end] $target $moved]
  }
}

balance $::leaf_buffer_nets 5 "leaf buffers" [list $leaf_buffer_sizes]
set leaf_driver_nets {}
foreach net $::leaf_buffer_nets {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    lappend leaf_driver_nets [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  }
}
balance $leaf_driver_nets 4 "leaf drivers" $leaf_driver_sizes
unset_propagated_clock [all_clocks]

