# After detailed routing: minimum-area patches that stick out of a wide clock wire are removed.
#
# The wide clock rule (clock_tree.tcl, three times the width) leaves short M4 stubs between a cell's via stack and the
# wide M5 wire. The router sizes each stub's minimum-area patch as for a wire of the default width (a 49 x 24 nm RECT
# of the taper, at the via), and the patch sticks 13 nm out of the 72 nm wire: the merged shape is then no rectangle,
# which the kit's rect-only rule (LEF58_RECTONLY) forbids on M4. The router never removed them (111 of the 141
# markers after the tenth iteration of run top-16's route, all on wide clock nets; run ndr-probe routed the wide nets
# alone and found the same patches). A wide stub is far above the minimum area (72 x 87 nm against 0.002 um2), so such
# a patch adds nothing, and each one is dropped from its net's wire here, which is then written again from its own
# opcodes. The router's checker run alone on a database (drt::check_drc) treats every stored shape as fixed and reports
# no rect-only marker on these patches (run ndr-probe), so the check of the result is the next detailed route over the
# database, the ECO's (eco_route.tcl), whose first iteration reads every marker of the kept wires. In run ndr-probe
# the 58 patches of the wide nets were dropped and two further iterations of the router read no rect-only marker;
# they read a minimum-area marker at 16 of the stubs, whose polygon the router takes at the default width
# (75 x 24 nm) where the stored wire has the rule's 72 nm (75 x 72 nm, 5,400 nm2 against 2,000 nm2).
# POST_DRT_LIBRARY set: the procedures only.

# every shape of a wire, as {layer is_via xlo ylo xhi yhi}
proc post_drt_wire_boxes {wire} {
  set boxes {}
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set s [$shape cget -shape]
      set box [$s getBox]
      if {[$s isVia]} {
        continue
      }
      lappend boxes [list [[$s getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# the wire's opcodes, in order, each a list whose first item is the opcode's name
proc post_drt_decode {wire} {
  set entries {}
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  while {1} {
    set op [$dec next]
    switch -- $op {
      0 { lappend entries [list PATH [$dec getLayer] [$dec getWireType]] }
      1 { lappend entries [list JUNCTION [$dec getJunctionValue] [$dec getWireType]] }
      2 { lappend entries [list SHORT [$dec getJunctionValue] [$dec getLayer] [$dec getWireType]] }
      3 { lappend entries [list VWIRE [$dec getJunctionValue] [$dec getLayer] [$dec getWireType]] }
      4 {
        if {[$dec getProperty] != 0} {
          error "post_drt: a point with a property in net [[$wire getNet] getName]"
        }
        lappend entries [list POINT [$dec getJunctionId] {*}[$dec getPoint]]
      }
      5 { lappend entries [list POINT_EXT [$dec getJunctionId] {*}[$dec getPoint_ext]] }
      6 { lappend entries [list VIA [$dec getJunctionId] [$dec getVia]] }
      7 { lappend entries [list TECH_VIA [$dec getJunctionId] [$dec getTechVia]] }
      8 {
        # getRect takes its results by reference, which the Tcl binding can't give, so the four offsets are read
        # from the wire's own data after the opcode
        set index [$dec getJunctionId]
        lappend entries [list RECT {*}[lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}]]
      }
      9 { lappend entries [list ITERM [$dec getITerm]] }
      10 { lappend entries [list BTERM [$dec getBTerm]] }
      11 { lappend entries [list RULE [$dec getRule]] }
      12 { break }
      default { error "post_drt: wire opcode $op not handled" }
    }
  }
  return $entries
}

# the wire written again from its opcodes, without the RECT entries whose indexes (in the list) are given
proc post_drt_encode {wire entries drop} {
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  set ids [dict create]
  set count [llength $entries]
  for {set i 0} {$i < $count} {incr i} {
    set e [lindex $entries $i]
    set rule {}
    if {[lindex $e 0] in {PATH JUNCTION SHORT VWIRE} && $i + 1 < $count && [lindex $entries [expr {$i + 1}] 0] eq "RULE"} {
      set rule [lindex $entries [expr {$i + 1}] 1]
    }
    switch -- [lindex $e 0] {
      PATH {
        lassign $e - layer type
        $enc newPath $layer $type {*}$rule
      }
      JUNCTION {
        lassign $e - junction type
        $enc newPath [dict get $ids $junction] $type {*}$rule
      }
      SHORT {
        lassign $e - junction layer type
        $enc newPathShort [dict get $ids $junction] $layer $type {*}$rule
      }
      VWIRE {
        lassign $e - junction layer type
        $enc newPathVirtualWire [dict get $ids $junction] $layer $type {*}$rule
      }
      POINT {
        lassign $e - id x y
        dict set ids $id [$enc addPoint $x $y]
      }
      POINT_EXT {
        lassign $e - id x y ext
        # the binding has no type for the property's uint32_t, so three integers take the overload with the extension
        dict set ids $id [$enc addPoint $x $y $ext]
      }
      VIA {
        lassign $e - id via
        dict set ids $id [$enc addVia $via]
      }
      TECH_VIA {
        lassign $e - id via
        dict set ids $id [$enc addTechVia $via]
      }
      RECT {
        if {$i ni $drop} {
          $enc addRect {*}[lrange $e 1 4]
        }
      }
      ITERM {
        $enc addITerm [lindex $e 1]
      }
      BTERM {
        $enc addBTerm [lindex $e 1]
      }
      RULE {
      }
    }
  }
  $enc end
}

# the RECT entries of a decoded wire that overlap a wide wire of their layer without lying inside one
proc post_drt_protruding {wire entries} {
  set wide {}
  foreach box [post_drt_wire_boxes $wire] {
    lassign $box layer xlo ylo xhi yhi
    set min_width [[[ord::get_db_tech] findLayer $layer] getWidth]
    if {min($xhi - $xlo, $yhi - $ylo) > $min_width} {
      lappend wide $box
    }
  }
  if {![llength $wide]} {
    return {}
  }
  set drop {}
  set at [dict create]
  set layer ""
  set x 0
  set y 0
  set count [llength $entries]
  for {set i 0} {$i < $count} {incr i} {
    set e [lindex $entries $i]
    switch -- [lindex $e 0] {
      PATH {
        set layer [[lindex $e 1] getName]
      }
      JUNCTION {
        lassign [dict get $at [lindex $e 1]] x y layer
      }
      SHORT - VWIRE {
        lassign [dict get $at [lindex $e 1]] x y
        set layer [[lindex $e 2] getName]
      }
      POINT - POINT_EXT {
        lassign $e - id x y
        dict set at $id [list $x $y $layer]
      }
      VIA - TECH_VIA {
        lassign $e kind id via
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        dict set at $id [list $x $y $layer]
      }
      RECT {
        lassign $e - dx1 dy1 dx2 dy2
        set rect [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        lassign $rect rxlo rylo rxhi ryhi
        set overlaps 0
        set inside 0
        foreach box $wide {
          lassign $box wlayer wxlo wylo wxhi wyhi
          if {$wlayer ne $layer} {
            continue
          }
          if {$rxlo < $wxhi && $rxhi > $wxlo && $rylo < $wyhi && $ryhi > $wylo} {
            set overlaps 1
            if {$rxlo >= $wxlo && $rxhi <= $wxhi && $rylo >= $wylo && $ryhi <= $wyhi} {
              set inside 1
            }
          }
        }
        if {$overlaps && !$inside} {
          lappend drop $i
          puts "post_drt: [[$wire getNet] getName] $layer patch\
            [lmap v $rect {format %.3f [expr {$v / 1000.0}]}] dropped"
        }
      }
    }
  }
  return $drop
}

proc post_drt_repair {} {
  set nets 0
  set patches 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL"} {
      continue
    }
    set entries [post_drt_decode $wire]
    set drop [post_drt_protruding $wire $entries]
    if {[llength $drop]} {
      post_drt_encode $wire $entries $drop
      incr nets
      incr patches [llength $drop]
    }
  }
  puts "post_drt: $patches patches sticking out of wide wires dropped on $nets nets"
}

if {![info exists ::env(POST_DRT_LIBRARY)]} {
  post_drt_repair
}
