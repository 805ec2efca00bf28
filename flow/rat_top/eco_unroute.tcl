# After a detailed route of the ECO that stopped with DRT-1231 (a pin without access point, on a net that the ECO did
# not touch, beside a moved or new cell), the wires of the named pins' nets are taken off as well, so that the next
# attempt routes them with the rest of the changed nets.
read_db $::env(ECO_UNROUTE_INPUT)
set block [ord::get_db_block]
set destroyed 0
# the pins come in a file, since a name such as u_retire.squash_tag[23]$_SDFF_PN0_/SI lost its '$_' to the shell
# when passed through make's command line (run top-12)
set stream [open $::env(ECO_UNROUTE_PINS_FILE)]
set text [read $stream]
close $stream
# split, not the text as a list: a list would drop the backslashes of escaped brackets such as \[23\], which the
# database's names keep as the router prints them
set pins {}
foreach line [split $text "\n"] {
  if {[string match "#*" [string trim $line]]} continue
  foreach word [split $line " \t"] {
    if {$word ne ""} {
      lappend pins $word
    }
  }
}
if {[llength $pins] == 0} {
  error "no pin in $::env(ECO_UNROUTE_PINS_FILE)"
}
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # the same name with its brackets escaped, or unescaped
    set inst [$block findInst [string map {\\\[ \[ \\\] \]} $name]]
  }
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  return $inst
}
foreach pin $pins {
  set cut [string last / $pin]
  set net NULL
  if {$cut > 0} {
    set inst [find_inst $block [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst ne "NULL"} {
      set term [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
      if {$term ne "NULL"} {
        set net [$term getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    set bterm [$block findBTerm $pin]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    }
  }
  if {$net eq "NULL"} {
    error "pin $pin of the router's message is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "unrouted [$net getName] for pin $pin"
}
if {$destroyed == 0} {
  error "the router's pins named no net with wires, so another attempt would stop the same way"
}
puts "eco nets unrouted for pins without access point: $destroyed"
write_db $::env(ECO_UNROUTE_OUTPUT)
