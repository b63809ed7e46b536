# ============================================================================
# macro_place.tcl : two slice columns beside the spine
# ============================================================================

# Slice 2r stands in the west column and slice 2r + 1 in the east column, in
# row r counted from the north, so the home-agent ports keep their order
# 0 to 7 down the east edge. West slices are mirrored so that their input
# pins face the spine and their home-agent pins the west strip.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row   0.27

set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_slice(\d+)$} [$inst getName] -> index]} {
    utl::error FLW 944 "Block [$inst getName] is no slice"
  }
  lappend slices [list $index $inst]
}
set slices [lsort -integer -index 0 $slices]

set master       [[lindex $slices 0 1] getMaster]
set slice_width  [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]
set die_height   [expr {double([[$block getDieArea] dy]) / $dbu}]
set pitch        [expr {$slice_height + $::env(TRIAL_CHANNEL_ROWS) * $row}]
set top_edge     [expr {$die_height - $::env(TRIAL_NORTH_ROWS) * $row}]
set west_x       $::env(TRIAL_WEST_STRIP_WIDTH)
set east_x       [expr {$west_x + $slice_width + $::env(TRIAL_SPINE_WIDTH)}]

foreach entry $slices {
  lassign $entry index inst
  set y [expr {$top_edge - ($index / 2) * $pitch - $slice_height}]
  if {$index % 2} {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY -exact
  }
  set box [$inst getBBox]
  utl::report [format "Slice %d %s at %.3f %.3f to %.3f %.3f" $index [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Rows of the strips and the spine
# ----------------------------------------------------------------------------
# Every row is cut at both columns, so the channels and margins over the
# columns keep no rows.

set west_column [list [expr {round($west_x * $dbu)}] [expr {round(($west_x + $slice_width) * $dbu)}]]
set east_column [list [expr {round($east_x * $dbu)}] [expr {round(($east_x + $slice_width) * $dbu)}]]
set die_east    [[$block getDieArea] xMax]

foreach row [$block getRows] {
  set site   [$row getSite]
  set step   [$site getWidth]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set name   [$row getName]
  odb::dbRow_destroy $row
  set spans [list [list west $x [lindex $west_column 0]] \
    [list spine [lindex $west_column 1] [lindex $east_column 0]] \
    [list east [lindex $east_column 1] $die_east]]
  foreach span $spans {
    lassign $span part from to
    odb::dbRow_create $block ${name}_$part $site $from $y $orient HORIZONTAL \
      [expr {($to - $from) / $step}] $step
  }
}
