# ============================================================================
# floorplan.tcl : two-column outline from the reshaped slice
# ============================================================================

# Four slices stand on either side of the spine, which holds the top's
# logic. A west strip and an east strip run the full height outside the
# columns. The die is the core.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use $::env(DONT_USE_CELLS)

# Slice size from its abstract
set slices [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
if {[llength $slices] != 8} {
  utl::error FLW 941 "The top needs eight slices, found [llength $slices]"
}
set master [[lindex $slices 0] getMaster]
set slice_width  [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]
set row          0.27
set slice_rows   [expr {round($slice_height / $row)}]

# Widths on the 0.432 um grid
foreach name {TRIAL_WEST_STRIP_WIDTH TRIAL_SPINE_WIDTH TRIAL_EAST_STRIP_WIDTH} {
  set steps [expr {$::env($name) / 0.432}]
  if {abs($steps - round($steps)) > 1e-6} {
    utl::error FLW 942 "$name ($::env($name) um) is off the 0.432 um grid"
  }
}
set width [expr {$::env(TRIAL_WEST_STRIP_WIDTH) + 2 * $slice_width + $::env(TRIAL_SPINE_WIDTH) \
  + $::env(TRIAL_EAST_STRIP_WIDTH)}]

# Slices on the 8-row grid of their M4 pins
if {($slice_rows + $::env(TRIAL_CHANNEL_ROWS)) % 8 || $::env(TRIAL_SOUTH_ROWS) % 8} {
  utl::error FLW 943 "Slice pitch and south margin must be whole multiples of 8 rows"
}

set rows   [expr {4 * $slice_rows + 3 * $::env(TRIAL_CHANNEL_ROWS) + $::env(TRIAL_NORTH_ROWS) \
  + $::env(TRIAL_SOUTH_ROWS)}]
set height [expr {$rows * $row}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)

utl::report [format "Trial outline %.3f x %.3f um (%d rows), %.1f um2, aspect %.3f" \
  $width $height $rows [expr {$width * $height}] [expr {$height / $width}]]
utl::report [format "Strips %.3f and %.3f um, spine %.3f um, slices %.3f x %.3f um, channels %.2f um" \
  $::env(TRIAL_WEST_STRIP_WIDTH) $::env(TRIAL_EAST_STRIP_WIDTH) $::env(TRIAL_SPINE_WIDTH) \
  $slice_width $slice_height [expr {$::env(TRIAL_CHANNEL_ROWS) * $row}]]
