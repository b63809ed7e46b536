# ============================================================================
# floorplan.tcl : top outline from the slice column
# ============================================================================

# The eight slices stand in one column between the west band, which holds
# the top's logic, and the east strip of home-agent port buffers. The die is
# the core, so the outline follows from the slice, the band, the strip, the
# channels between slices and the north and south margins.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use $::env(DONT_USE_CELLS)

# Slice size from its abstract
set slices [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
if {[llength $slices] != 8} {
  utl::error FLW 931 "The top needs eight slices, found [llength $slices]"
}
set master [[lindex $slices 0] getMaster]
set slice_width  [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# Row height
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row [expr {double([$site getHeight]) / $dbu}]
set slice_rows [expr {round($slice_height / $row)}]

# Widths on a grid of 0.432 um, a whole number of sites (0.054) and of M5
# tracks (0.048)
proc grid_up {value} {
  return [expr {ceil($value / 0.432 - 1e-6) * 0.432}]
}
set band  [grid_up $::env(TOP_BAND_WIDTH)]
set strip [grid_up $::env(TOP_STRIP_WIDTH)]
set width [expr {$band + $slice_width + $strip}]

# Slices on the 8-row grid of their M4 pins. The refit counts the grid from
# the base outline's south edge, TOP_GRID_ROWS below its own.
set grid_rows [expr {[info exists ::env(TOP_GRID_ROWS)] ? $::env(TOP_GRID_ROWS) : 0}]
if {($slice_rows + $::env(TOP_CHANNEL_ROWS)) % 8 || ($::env(TOP_SOUTH_ROWS) + $grid_rows) % 8} {
  utl::error FLW 933 "Slice pitch and south margin must be whole multiples of 8 rows"
}

set rows   [expr {8 * $slice_rows + 7 * $::env(TOP_CHANNEL_ROWS) + $::env(TOP_NORTH_ROWS) + $::env(TOP_SOUTH_ROWS)}]
set height [expr {$rows * $row}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)

utl::report [format "Top outline %.3f x %.3f um (%d rows), aspect %.2f" $width $height $rows [expr {$height / $width}]]
utl::report [format "Band %.3f um, slices %.3f x %.3f um, strip %.3f um" $band $slice_width $slice_height $strip]
