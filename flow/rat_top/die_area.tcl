set db [ord::get_db]
set master [$db findMaster rat_slice]
if {$master eq "NULL"} {
  utl::error FLW 3 "no rat_slice view is loaded"
}
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]

# columns
# four slices with channels of at most 12 um, at a column pitch that keeps every copy on the 0.432 um step of sites and M5 tracks
# the 5.4 um side margins carry the clock and apb wiring from the southwest corner up to the spine
set grid 0.432
set step [expr {floor(($slice_width + 12.0) / $grid) * $grid}]
set side 5.4
set core_width [expr {ceil((3 * $step + $slice_width + 2 * $side) / $grid) * $grid}]

# rows
# two slice rows around a 116 um spine, with a 9 um I/O strip at the north and south edges
# a 78 um spine left global routing 8,797 overflows on M2, M4 and M6 at its centre (run top-2), where about
# 3,400 nets cross, so the spine was made a third taller (104 um); at 104 um the rebuilt top's first global route
# left 102 overflows (M4 43, M6 28, M2 17), all horizontal, at x = 196 to 228 um in the spine's centre on the
# columns of the core grid's M5 straps, whose via stacks take M4 tracks (run top-7), so the spine is 116 um,
# 11.5% more horizontal tracks across the centre; flow/rat_top/macros.tcl uses the same figure
set row 0.27
set spine 116.0
set core_height [expr {ceil((2 * $slice_height + $spine + 2 * 9.0) / (2 * $row)) * 2 * $row}]

# die with a margin of 20 sites and 4 rows
set margin_x 1.08
set margin_y 1.08
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 4 "die $::env(DIE_AREA), core $::env(CORE_AREA) for slices of $slice_width x $slice_height um"
