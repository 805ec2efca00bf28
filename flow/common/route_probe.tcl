# Probe, nothing of the flow's saved: the detailed route of a routed database with one signal net in PROBE_EVERY
# unrouted, to see whether the router keeps the other nets' wires. The DEF before and after the route go to PROBE_OUT,
# where def_wire_diff.py compares every kept net's wires. PROBE_NDR_NETS (net names, or "auto" for the first two
# clock nets) routes those nets again under a rule of three times the width and twice the spacing, as the top's ECO
# does with its clock trunk. PROBE_EXTRACT=1 only extracts the parasitics in the session and writes the database
# (extracted.odb), whose probe is then a second run with PROBE_DB set to it.
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(PROBE_LAYERS) -clock $::env(PROBE_CLOCK_LAYERS)
file mkdir $::env(PROBE_OUT)

if {[info exists ::env(PROBE_EXTRACT)] && $::env(PROBE_EXTRACT)} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_db $::env(PROBE_OUT)/extracted.odb
  puts "probe: extracted in the session and written to $::env(PROBE_OUT)/extracted.odb"
  exit
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
set unrouted {}
set index 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  incr index
  if {$index % $::env(PROBE_EVERY) == 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend unrouted [$net getName]
  }
}
puts "probe: unrouted [llength $unrouted] nets"

if {[info exists ::env(PROBE_NDR_NETS)]} {
  create_ndr -name probe_trunk -width *3 -spacing *2
  set names $::env(PROBE_NDR_NETS)
  if {$names eq "auto"} {
    set names {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [llength $names] < 2} {
        lappend names [$net getName]
      }
    }
  }
  foreach name $names {
    set net [$block findNet $name]
    assign_ndr -ndr probe_trunk -net $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $net
      }
    }
    puts "probe: $name under the wide rule, wires removed"
  }
}
global_route -end_incremental -allow_congestion
write_def $::env(PROBE_OUT)/before.def

set start [clock seconds]
detailed_route -output_drc $::env(PROBE_OUT)/drc.rpt -droute_end_iter $::env(PROBE_ITERS) -verbose 1
puts "probe: detailed route took [expr {[clock seconds] - $start}] s"
write_def $::env(PROBE_OUT)/after.def
