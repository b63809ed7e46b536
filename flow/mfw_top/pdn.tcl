# ============================================================================
# pdn.tcl : top power grid to M9 over the slices
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, M5 and M6 straps where the top's cells stand (the band,
# the strip and the channels), and M7 straps between the slices. M8 and M9
# carry the feed from the bumps to every slice, at 5.4 um for each rail, and
# the M9 straps are the top's supply pins.

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0

# The slices' M6 pins come in VSS and VDD pairs 0.384 um apart, a pair every
# 5.4 um inside a slice and the slices every 8.8 pair pitches. The M8 straps
# take one ninth of the slice pitch, and each VSS and VDD strap stands a
# quarter pitch below and above the middle of its pair, about 1.1 um from
# the pins, where the M7 straps join them.
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set slices [lsort -real -decreasing -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list [expr {[lindex [$inst getLocation] 1] / $dbu}] $inst
}]]
set slice_pitch [expr {[lindex $slices 0 0] - [lindex $slices 1 0]}]
set m8_pitch    [expr {$slice_pitch / 9}]
set m8_width    [expr {min(1.6, floor(($m8_pitch / 2 - 1.1) / 0.02 + 1e-6) * 0.02)}]

set lowest [dict create]
foreach mterm [[[lindex $slices 0 1] getMaster] getMTerms] {
  set net [$mterm getName]
  if {$net ni {VDD VSS}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {![dict exists $lowest $net] || $centre < [dict get $lowest $net]} {
        dict set lowest $net $centre
      }
    }
  }
}
set lower_net  [expr {[dict get $lowest VSS] < [dict get $lowest VDD] ? "GROUND" : "POWER"}]
set pair_low   [expr {[lindex $slices 0 0] + ([dict get $lowest VSS] + [dict get $lowest VDD]) / 2}]
set pair_mid   [expr {$pair_low + 4 * 5.4}]
set m8_first   [expr {fmod($pair_mid - $m8_pitch / 4, $m8_pitch)}]
utl::report [format "M8 straps every %.3f um, %.3f um wide, the first at %.3f um" $m8_pitch $m8_width $m8_first]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch \
  -offset $m8_first -starts_with $lower_net
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Each slice's M6 straps are its supply pins, joined to M7 straps of its own
# grid every 5.4 um. The static analysis puts a share of the slice's current
# on the short pin shapes at both ends of every strap and at its middle, so
# a strap pair stands on each edge and one astride the middle, and no such
# point is more than 0.5 um from a via.

define_pdn_grid -name slices -voltage_domains CORE -macro -cells mfw_slice \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

set slice_width [expr {[[[lindex [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}] 0] getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

add_pdn_stripe -grid slices -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0 \
  -number_of_straps 1 -starts_with POWER
set middle_offset [expr {fmod($slice_width / 2 - 0.192, 5.4)}]
add_pdn_stripe -grid slices -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $middle_offset \
  -number_of_straps [expr {int(($slice_width - 2 * 0.672 - $middle_offset) / 5.4) + 1}] -starts_with POWER
add_pdn_stripe -grid slices -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr {$slice_width - 0.672}] -number_of_straps 1 -starts_with POWER

add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
