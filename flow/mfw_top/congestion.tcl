# ============================================================================
# congestion.tcl : global route estimate of the placed top
# ============================================================================

read_db $::env(ODB_FILE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Same layers and adjustment as the flow's routing stage, without timing.

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -critical_nets_percentage 0 \
  -congestion_report_file $report_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Crossbar cut in the west band
# ----------------------------------------------------------------------------
# Signal nets of the band that cross the channel between slices 3 and 4,
# against the vertical tracks of the band (M3, M5, M7).

set slice3 [$block findInst u_slice3]
set cut_y  [expr {[[$slice3 getBBox] yMin] - 1}]
set band_x [[$slice3 getBBox] xMin]

set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set above 0
  set below 0
  set in_band 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[$box yMin] > $cut_y} { set above 1 } else { set below 1 }
    if {[$box xMin] < $band_x} { set in_band 1 }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] > $cut_y} { set above 1 } else { set below 1 }
  }
  if {$above && $below && $in_band} {
    incr crossing
  }
}

set tracks 0
foreach layer {M3 M5 M7} {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  incr tracks [expr {$band_x / $pitch}]
}

set report [open $report_dir/band_cut.txt w]
puts $report [format "%-32s %8.2f um" "cut between slices 3 and 4" [expr {double($cut_y) / $dbu}]]
puts $report [format "%-32s %8d" "nets crossing it in the band" $crossing]
puts $report [format "%-32s %8d" "vertical tracks (M3, M5, M7)" $tracks]
close $report
puts [exec cat $report_dir/band_cut.txt]
