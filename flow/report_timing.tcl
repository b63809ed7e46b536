# ============================================================================
# report_timing.tcl : slow-corner timing and area of a placed level
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Slow corner, every Vt that repair may use, and the memories
foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
foreach lib [split [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]] {
  read_liberty $lib
}

read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(LEVEL_DIR)/parasitics.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# Rows are where the level's own cells may stand.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

set cell_area  0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set summary [open $report_dir/summary.txt w]
puts $summary [format "%-24s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-24s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-24s %10.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-24s %10d" "logic cells" $cells]
puts $summary [format "%-24s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "%-24s %10.1f um2" "cell area" $cell_area]
puts $summary [format "%-24s %10.1f um2" "memory area" $macro_area]
puts $summary [format "%-24s %10.1f um2" "core area" $core_area]
puts $summary [format "%-24s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-24s %10.1f um2" "row area" $row_area]
puts $summary [format "%-24s %10.1f %%" "cells over rows" [expr {100.0 * $cell_area / $row_area}]]
close $summary

# ----------------------------------------------------------------------------
# Worst paths by unit
# ----------------------------------------------------------------------------
# A unit is the first level of an instance's name (u_arbiter, g_lane[3]);
# ports and the level's own registers count as the level itself.

proc unit_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[regexp {^([^./]+(\[\d+\])?)[./]} $name -> unit]} {
    return $unit
  }
  return "(level)"
}

# Ports and registers alike, then between registers and memories alone
proc path_table {file ends} {
  set table [open $file w]
  puts $table [format "%-8s %-6s %-18s %-18s %s" slack depth from to "start -> end"]
  set groups [dict create]
  foreach end $ends {
    set path  [$end path]
    set start [$path start_path]
    set from  [unit_of [$start pin]]
    set to    [unit_of [$end pin]]
    set depth 0
    foreach pin [$path pins] {
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    set slack [sta::time_sta_ui [$end slack]]
    puts $table [format "%-8.1f %-6d %-18s %-18s %s -> %s" $slack $depth $from $to \
      [get_full_name [$start pin]] [get_full_name [$end pin]]]
    dict lappend groups "$from -> $to" $slack
  }
  puts $table ""
  puts $table [format "%-40s %6s %8s" "start unit -> end unit" paths worst]
  dict for {pair slacks} $groups {
    puts $table [format "%-40s %6d %8.1f" $pair [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
  close $table
}

path_table $report_dir/worst_paths.txt \
  [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
path_table $report_dir/worst_internal_paths.txt \
  [find_timing_paths -path_delay max -from [all_registers] -to [all_registers] \
     -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/paths_full.txt

puts [exec cat $report_dir/summary.txt]
puts [exec cat $report_dir/worst_paths.txt]
puts [exec cat $report_dir/worst_internal_paths.txt]
