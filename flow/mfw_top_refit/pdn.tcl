# ============================================================================
# pdn.tcl : top power grid with M6 straps on the base grid
# ============================================================================

# The base grid counts its M6 straps from the die's south edge, which the
# refit raises by the removed strip. The west and east pins kept from the
# base lie between the base's M6 straps, and 140 of them touched the refit's
# own, 85 with no access point left. The base script is read with the core
# grid's M6 offset moved back onto the base outline's grid. The M8 straps are
# placed from the slices and the rails follow the rows, so neither moves.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::refit_strip [expr {$::env(TOP_GRID_ROWS) * double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

rename add_pdn_stripe base_add_pdn_stripe
proc add_pdn_stripe {args} {
  set layer  [lindex $args [expr {[lsearch -exact $args -layer] + 1}]]
  set grid   [lindex $args [expr {[lsearch -exact $args -grid] + 1}]]
  set offset [lsearch -exact $args -offset]
  if {$layer eq "M6" && $grid eq "top" && $offset >= 0} {
    set pitch [lindex $args [expr {[lsearch -exact $args -pitch] + 1}]]
    set moved [expr {fmod([lindex $args $offset+1] - fmod($::refit_strip, $pitch) + $pitch, $pitch)}]
    lset args $offset+1 [format %.3f $moved]
    utl::report [format "M6 straps of the core grid from %.3f um, on the base outline's grid" $moved]
  }
  uplevel 1 [list base_add_pdn_stripe {*}$args]
}

source [file join [file dirname [info script]] .. mfw_top pdn.tcl]

rename add_pdn_stripe ""
rename base_add_pdn_stripe add_pdn_stripe
