# ============================================================================
# tracks.tcl : rows and routing tracks on the base outline's grid
# ============================================================================

# Tracks start from the die's south edge, which the refit raises by 87 rows,
# a whole number of rows but not of M4 or M6 pitches. The pins kept from the
# base would then fall between tracks, so every horizontal layer's tracks are
# moved back onto the base grid. The slices stand on that grid too (see
# config.mk), and vertical tracks keep the platform's offsets, since the west
# edge stays where it is.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Height of the removed strip
set base_height ""
set handle [open $::env(REFIT_BASE_DEF)]
while {[gets $handle line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != $dbu} {
    utl::error FLW 941 "$::env(REFIT_BASE_DEF) is in units of 1/$units um, the database in 1/$dbu um"
  }
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> base_width base_height]} {
    break
  }
}
close $handle
if {$base_height eq ""} {
  utl::error FLW 942 "No DIEAREA from the origin in $::env(REFIT_BASE_DEF)"
}
set strip [expr {$base_height - [[$block getDieArea] dy]}]

# Rows
# The strip is an odd number of rows, so the refit's first row would take the
# orientation that the base gave the row below it, and every rail would carry
# the other supply. The power grid ends each strap at the last rail of its
# own net, and at the north edge the straps that the base had ended short of
# its pins would then run into them. Each row is made again with the other
# orientation, so that every rail keeps the base's net.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {$strip % $row_height} {
  utl::error FLW 940 "The removed strip is no whole number of rows"
}
if {($strip / $row_height) % 2} {
  foreach row [$block getRows] {
    set name      [$row getName]
    set site      [$row getSite]
    set orient    [dict get {R0 MX MX R0} [$row getOrient]]
    set direction [$row getDirection]
    set count     [$row getSiteCount]
    set spacing   [$row getSpacing]
    lassign [$row getOrigin] x y
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
  }
}

# Platform tracks, horizontal ones moved
set handle [open $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl]
set lines [split [read $handle] "\n"]
close $handle

foreach line $lines {
  if {![regexp {^\s*make_tracks\s+(\S+)\s+(.*)$} $line -> layer options]} continue
  set layer_object [$tech findLayer $layer]
  if {$layer_object ne "NULL" && [$layer_object getDirection] eq "HORIZONTAL"} {
    set offset [expr {round([dict get $options -y_offset] * $dbu)}]
    set pitch  [expr {round([dict get $options -y_pitch] * $dbu)}]
    set offset [expr {$offset - $strip % $pitch}]
    if {$offset < 0} {
      incr offset $pitch
    }
    dict set options -y_offset [format %.3f [expr {double($offset) / $dbu}]]
  }
  make_tracks $layer {*}$options
}

utl::report [format "Horizontal tracks on the base grid, %.3f um strip removed" [expr {double($strip) / $dbu}]]
