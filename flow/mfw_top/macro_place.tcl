# ============================================================================
# macro_place.tcl : slice column
# ============================================================================

# Slice 0 is the northmost. Each slice stands right of the west band with
# its input pins facing the band and its home-agent pins facing the strip.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row   0.27

set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_slice(\d+)$} [$inst getName] -> index]} {
    utl::error FLW 932 "Block [$inst getName] is no slice"
  }
  lappend slices [list $index $inst]
}
set slices [lsort -integer -index 0 $slices]

set master [[lindex $slices 0 1] getMaster]
set slice_height [expr {double([$master getHeight]) / $dbu}]
set die_height   [expr {double([[$block getDieArea] dy]) / $dbu}]
set band         [expr {ceil($::env(TOP_BAND_WIDTH) / 0.432 - 1e-6) * 0.432}]
set pitch        [expr {$slice_height + $::env(TOP_CHANNEL_ROWS) * $row}]
set top_edge     [expr {$die_height - $::env(TOP_NORTH_ROWS) * $row}]

foreach entry $slices {
  lassign $entry index inst
  set y [expr {$top_edge - $index * $pitch - $slice_height}]
  place_macro -macro_name [$inst getName] -location [list $band $y] -orientation R0 -exact
  utl::report [format "Slice %d at %.3f %.3f" $index $band $y]
}

# ----------------------------------------------------------------------------
# Rows of the band and the strip
# ----------------------------------------------------------------------------
# The top's cells stand in the west band and the east strip only, so every
# row is cut at the column's west and east edges. The margins north and
# south of the column and the channels between slices keep no rows over the
# column's width.

set slice_width [expr {double([$master getWidth]) / $dbu}]
set column_west [expr {round($band * $dbu)}]
set column_east [expr {round(($band + $slice_width) * $dbu)}]
set die_east    [[$block getDieArea] xMax]

foreach row [$block getRows] {
  set site   [$row getSite]
  set step   [$site getWidth]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set name   [$row getName]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_band $site $x $y $orient HORIZONTAL \
    [expr {($column_west - $x) / $step}] $step
  odb::dbRow_create $block ${name}_strip $site $column_east $y $orient HORIZONTAL \
    [expr {($die_east - $column_east) / $step}] $step
}
