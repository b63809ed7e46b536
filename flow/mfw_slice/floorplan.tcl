# ============================================================================
# floorplan.tcl : slice outline from its starting utilization
# ============================================================================

# The slice is a fixed number of rows tall, which the segment memory sets, and
# as wide as the starting utilization needs. Core and die are the same box, so
# that slices stack with no margin of their own.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The flow's setup repair at the floorplan reads no list of barred cells, and
# would swap to SLVT.
set_dont_use $::env(DONT_USE_CELLS)

# Cell and memory area, with every flop counted as the scan flop it becomes
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d+)_(.*)$} [$master getName] -> size library]} {
    set master [[ord::get_db] findMaster SDFH${size}_$library]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Row height
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# Width on a grid of 0.432 um, a whole number of sites (0.054) and of M5
# tracks (0.048)
set height [expr {$::env(SLICE_ROWS) * $row_height}]
set width  [expr {($cell_area + $macro_area) / ($::env(SLICE_UTILIZATION) / 100.0) / $height}]
set width  [expr {ceil($width / 0.432) * 0.432}]

# A level laid out again in a new outline may keep a given width.
if {[info exists ::env(SLICE_WIDTH)] && $::env(SLICE_WIDTH) ne ""} {
  set width $::env(SLICE_WIDTH)
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)

utl::report [format "Slice outline %.3f x %.3f um, %d rows" $width $height $::env(SLICE_ROWS)]
utl::report [format "Cells %.1f um2, memories %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
