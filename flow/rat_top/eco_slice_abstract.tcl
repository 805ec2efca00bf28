# The slice's abstract of this revision (ADDITIONAL_LEFS, the slice views that the flow reads) against the one that the
# database's slices were routed around. The database keeps the master of its start, the base slice's abstract, whose
# obstruction ends at the base slice's routed extent (103.523 x 65.267 um of 104.544 x 65.880 um), and the base top
# routed its own wires in the margin beyond it. Run b0-12's ECO route of the B0 slice put 194 wire shapes into that
# margin (its abstract's obstruction reaches 103.955 x 65.699 um), and the sign-off of run top-b0-3 found 4 shorts
# between top wires and the inside of the slices. Each part of the new obstruction that the old one does not cover
# becomes a routing obstruction of the top over every slice, and every top net with a shape over one of them loses
# its wires, so that the global and detailed routers route it again around the slice as it now is.
# Sourced by eco_b0.tcl before global_route -start_incremental, so that the global router sees the obstructions;
# eco_abstract_unwire runs after it, so that the router takes the nets, each reconnected to one of its pins, as
# changed. ::eco_abstract_nets holds the names of the nets whose wires it removes.

# LAYER and RECT lines of the macro's OBS section, in database units
proc eco_abstract_lef_obs {file macro dbu} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set in_macro 0
  set in_obs 0
  set layer ""
  set boxes [dict create]
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    set key [lindex $words 0]
    if {$key eq "MACRO"} {
      set in_macro [expr {[lindex $words 1] eq $macro}]
    } elseif {$in_macro && $key eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $key eq "END"} {
      break
    } elseif {$in_obs && $key eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$in_obs && $key eq "RECT"} {
      dict lappend boxes $layer [lmap v [lrange $words 1 4] {expr {round($v * $dbu)}}]
    } elseif {$in_obs} {
      error "eco_abstract: OBS line not read in $file: $line"
    }
  }
  if {![dict size $boxes]} {
    error "eco_abstract: no OBS of $macro in $file"
  }
  return $boxes
}

# the parts of box new outside box old, when new covers old; at most four
proc eco_abstract_outside {new old} {
  lassign $new nx0 ny0 nx1 ny1
  lassign $old ox0 oy0 ox1 oy1
  if {$nx0 > $ox0 || $ny0 > $oy0 || $nx1 < $ox1 || $ny1 < $oy1} {
    error "eco_abstract: the new obstruction $new does not cover the old $old"
  }
  set parts {}
  if {$nx1 > $ox1} { lappend parts [list $ox1 $ny0 $nx1 $ny1] }
  if {$nx0 < $ox0} { lappend parts [list $nx0 $ny0 $ox0 $ny1] }
  if {$ny1 > $oy1} { lappend parts [list $ox0 $oy1 $ox1 $ny1] }
  if {$ny0 < $oy0} { lappend parts [list $ox0 $ny0 $ox1 $oy0] }
  return $parts
}

# a box of the master placed as the instance is
proc eco_abstract_place {inst box} {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set at [$inst getBBox]
  set bx [$at xMin]
  set by [$at yMin]
  lassign $box x0 y0 x1 y1
  switch -- [$inst getOrient] {
    R0 { return [list [expr {$bx + $x0}] [expr {$by + $y0}] [expr {$bx + $x1}] [expr {$by + $y1}]] }
    MX { return [list [expr {$bx + $x0}] [expr {$by + $h - $y1}] [expr {$bx + $x1}] [expr {$by + $h - $y0}]] }
    MY { return [list [expr {$bx + $w - $x1}] [expr {$by + $y0}] [expr {$bx + $w - $x0}] [expr {$by + $y1}]] }
    R180 { return [list [expr {$bx + $w - $x1}] [expr {$by + $h - $y1}] [expr {$bx + $w - $x0}] [expr {$by + $h - $y0}]] }
    default { error "eco_abstract: orientation [$inst getOrient] of [$inst getName] not handled" }
  }
}

set eco_abstract_block [ord::get_db_block]
set eco_abstract_tech [ord::get_db_tech]
set eco_abstract_dbu [$eco_abstract_tech getDbUnitsPerMicron]
set eco_abstract_lef ""
foreach file $::env(ADDITIONAL_LEFS) {
  if {[file tail $file] eq "rat_slice.lef"} {
    set eco_abstract_lef $file
  }
}
if {$eco_abstract_lef eq ""} {
  error "eco_abstract: no rat_slice.lef among ADDITIONAL_LEFS"
}
set eco_abstract_master [[ord::get_db] findMaster rat_slice]
if {$eco_abstract_master eq "NULL"} {
  error "eco_abstract: no master rat_slice in the database"
}
set eco_abstract_new [eco_abstract_lef_obs $eco_abstract_lef rat_slice $eco_abstract_dbu]
set eco_abstract_old [dict create]
foreach box [$eco_abstract_master getObstructions] {
  dict lappend eco_abstract_old [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the parts by routing layer, in the master's frame
set eco_abstract_parts [dict create]
dict for {layer boxes} $eco_abstract_new {
  set tech_layer [$eco_abstract_tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} continue
  if {[llength $boxes] != 1 || ![dict exists $eco_abstract_old $layer] || [llength [dict get $eco_abstract_old $layer]] != 1} {
    error "eco_abstract: layer $layer has other than one obstruction box in the old or the new abstract"
  }
  foreach part [eco_abstract_outside [lindex $boxes 0] [lindex [dict get $eco_abstract_old $layer] 0]] {
    dict lappend eco_abstract_parts $layer $part
  }
}

# obstructions over every slice, and the placed boxes for the search of wires
set eco_abstract_placed {}
set eco_abstract_count 0
foreach inst [$eco_abstract_block getInsts] {
  if {[$inst getMaster] ne $eco_abstract_master} continue
  dict for {layer parts} $eco_abstract_parts {
    set tech_layer [$eco_abstract_tech findLayer $layer]
    foreach part $parts {
      set box [eco_abstract_place $inst $part]
      odb::dbObstruction_create $eco_abstract_block $tech_layer {*}$box
      lappend eco_abstract_placed [list $layer {*}$box]
      incr eco_abstract_count
    }
  }
}
puts "eco_abstract: [file tail $eco_abstract_lef] reaches beyond the database's slice abstract on\
  [dict size $eco_abstract_parts] layers; obstructions added over the slices: $eco_abstract_count"

# every signal net with a wire or via shape over an obstruction of its layer (vias on any layer) loses its wires
proc eco_abstract_hits {box} {
  global eco_abstract_placed
  lassign $box layer x0 y0 x1 y1
  foreach placed $eco_abstract_placed {
    lassign $placed player px0 py0 px1 py1
    if {($layer eq "" || $layer eq $player) && $x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
      return 1
    }
  }
  return 0
}
set ::eco_abstract_nets {}
foreach net [$eco_abstract_block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set hit 0
  while {!$hit && [$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set s [$shape cget -shape]
      set b [$s getBox]
      set layer [expr {[$s isVia] ? "" : [[$s getTechLayer] getName]}]
      if {[eco_abstract_hits [list $layer [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend ::eco_abstract_nets [$net getName]
  }
}
puts "eco_abstract: nets over the new obstructions: [llength $::eco_abstract_nets] [lrange $::eco_abstract_nets 0 19]"

proc eco_abstract_unwire {} {
  global eco_abstract_block
  foreach name $::eco_abstract_nets {
    set net [$eco_abstract_block findNet $name]
    odb::dbWire_destroy [$net getWire]
    # the global router takes a net as changed when a pin leaves it and comes back
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      error "eco_abstract: net $name has no cell pin to reconnect"
    }
    $iterm disconnect
    $iterm connect $net
  }
  puts "eco_abstract: wires removed: [llength $::eco_abstract_nets]"
}
