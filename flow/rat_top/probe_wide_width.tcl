# Probe, nothing saved: the router's checker (drt::check_drc) over one window of a routed top, with the wires of the
# nets that have a rule as stored (PROBE_MODE=stored), with the clock nets' wires FIXED (fixed), or with one patch
# (RECT) over each non-via shape of those nets' wires (patched). It shows whether the router reads a stored wire with
# its rule's width (run drc-width-probe, runs/top_route.rst).
#   openroad -no_init -exit flow/rat_top/probe_wide_width.tcl
# with PROBE_ODB (the database), PROBE_BOX (xlo ylo xhi yhi in database units), PROBE_MODE and PROBE_REPORT set, and
# POST_DRT_TCL pointing at flow/rat_top/post_drt.tcl.
read_db $::env(PROBE_ODB)
set ::env(POST_DRT_LIBRARY) 1
source $::env(POST_DRT_TCL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set mode $::env(PROBE_MODE)
if {$mode ni {stored fixed patched}} {
  error "PROBE_MODE $mode: stored, fixed or patched"
}
set count 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set entries [post_drt_decode $wire]
  if {$mode eq "fixed" && [$net getSigType] eq "CLOCK"} {
    set retyped {}
    foreach entry $entries {
      switch -- [lindex $entry 0] {
        PATH - JUNCTION { lset entry 2 FIXED }
        SHORT - VWIRE { lset entry 3 FIXED }
      }
      lappend retyped $entry
    }
    post_drt_encode $wire $retyped {}
    incr count
  } elseif {$mode eq "patched" && [$net getNonDefaultRule] ne "NULL"} {
    set k 0
    foreach box [post_drt_wire_boxes $wire] {
      lassign $box layer xlo ylo xhi yhi
      lappend entries [list PATH [$tech findLayer $layer] [lindex $entries 0 2]] [list POINT probe_$k $xlo $ylo] \
        [list RECT 0 0 [expr {$xhi - $xlo}] [expr {$yhi - $ylo}]]
      incr k
    }
    post_drt_encode $wire $entries {}
    incr count
  }
}
puts "probe: mode $mode, nets changed: $count"
set_thread_count [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 4}]
drt::check_drc -box $::env(PROBE_BOX) -output_file $::env(PROBE_REPORT) -marker_name probe
puts "probe: markers [[$block findMarkerCategory probe] getMarkerCount]"
