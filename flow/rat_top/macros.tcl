set block [ord::get_db_block]
set core [$block getCoreArea]
set core_xl [ord::dbu_to_microns [$core xMin]]
set core_yl [ord::dbu_to_microns [$core yMin]]
set core_xu [ord::dbu_to_microns [$core xMax]]
set core_yu [ord::dbu_to_microns [$core yMax]]

# slices in thread order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rat_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
if {[llength $slices] != 8} {
  utl::error FLW 1 "expected 8 rat_slice instances, found [llength $slices]"
}
set master [[lindex $slices 0 1] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# columns
# the column pitch is a multiple of 0.432 um, the common step of the 0.054 um site and the 0.048 um M5 track, so every copy has its pins on track
set grid 0.432
set channel 12.0
set step [expr {floor(($width + $channel) / $grid) * $grid}]
set span [expr {3 * $step + $width}]
set west [expr {ceil(($core_xl + ($core_xu - $core_xl - $span) / 2) / $grid) * $grid}]

# rows
# the spine between the rows carries the horizontal buses on M2, M4 and M6, the rest of the core height makes the two I/O strips
set row 0.27
# 116 um, the figure that flow/rat_top/die_area.tcl sizes the core by (run top-7 left 102 overflows at 104 um)
set spine 116.0
set strip [expr {($core_yu - $core_yl - 2 * $height - $spine) / 2}]
set south [expr {round(($core_yl + $strip) / $row) * $row}]
set north [expr {round(($core_yu - $strip - $height) / $row) * $row}]

# north row R0 with pins on the south edge, south row MX with pins on the north edge, both facing the spine
for {set i 0} {$i < 8} {incr i} {
  set column [expr {$i % 4}]
  set x [expr {$west + $column * $step}]
  if {$i < 4} {
    place_macro -macro_name [lindex $slices $i 0] -location [list $x $north] -orientation R0
  } else {
    place_macro -macro_name [lindex $slices $i 0] -location [list $x $south] -orientation MX
  }
}

# south channels carry the retire broadcast, keep logic out of them
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$west + $column * $step + $width}]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x] [ord::microns_to_dbu $south] \
    [ord::microns_to_dbu [expr {$x + $step - $width}]] [ord::microns_to_dbu [expr {$south + $height}]]]
  $blockage setSoft
}

utl::info FLW 2 [format "slices %.3f x %.3f um, channel %.3f um, spine %.3f um, strips %.3f and %.3f um" \
  $width $height [expr {$step - $width}] [expr {$north - $south - $height}] \
  [expr {$south - $core_yl}] [expr {$core_yu - $north - $height}]]
