# ============================================================================
# block_power.tcl : flat standard-cell power of the top and slices
# ============================================================================

# One bench run per session. The activity folder holds the simulator's SAIF
# over the run's window and the hashes of the netlists it was made from.

set platform $::env(FLOW_HOME)/platforms/asap7
set activity $::env(ACTIVITY_DIR)
set report   $::env(REPORT_FILE)

proc fingerprint {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  lindex [exec sha256sum $file] 0
}

# ----------------------------------------------------------------------------
# Activity record
# ----------------------------------------------------------------------------

set record [dict create]
set channel [open $activity/activity.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    dict set record {*}$line
  }
}
close $channel
foreach key {test from_ns to_ns top_netlist slice_netlist saif} {
  if {![dict exists $record $key]} {
    error "no $key in $activity/activity.txt"
  }
}

set inputs [dict create]
dict set inputs top_netlist   [fingerprint $::env(TOP_NETLIST)]
dict set inputs slice_netlist [fingerprint $::env(SLICE_NETLIST)]
dict set inputs top_spef      [fingerprint $::env(TOP_SPEF)]
dict set inputs slice_spef    [fingerprint $::env(SLICE_SPEF)]
dict set inputs sdc           [fingerprint $::env(SDC_FILE)]
foreach key {top_netlist slice_netlist} {
  if {[dict get $inputs $key] ne [dict get $record $key]} {
    error "the activity was simulated from another $key than $::env([string toupper $key])"
  }
}
if {[fingerprint $activity/activity.saif] ne [dict get $record saif]} {
  error "$activity/activity.saif changed after its run"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Typical corner, as sign-off's power check uses. The cells come first, since
# the first library read sets the time unit (ps) and the memories' views are
# in ns.

set libraries {}
foreach vt {R L SL} {
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
}
lappend libraries $platform/lib/NLDM/fakeram7_256x32.lib
lappend libraries $platform/lib/NLDM/fakeram7_128x64.lib
foreach library $libraries {
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# No LEF is read, so the design links from Liberty alone and keeps its
# hierarchy. The slice is read last so that its netlist replaces any empty
# module of the same name in the top's netlist.

read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design mfw_top

set copies [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == mfw_slice" *] {get_full_name $cell}]]
if {[llength $copies] != 8} {
  error "[llength $copies] instances of mfw_slice in $::env(TOP_NETLIST), expected 8"
}

read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(SLICE_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints and activity
# ----------------------------------------------------------------------------
# Clocks are propagated so that the tree's real slews set the cells' internal
# power.

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The file must span exactly the bench's window, so its header is checked
# first.

set channel [open $activity/activity.saif]
set header [read $channel 4096]
close $channel
if {![regexp {\(TIMESCALE\s+1\s+ps\)} $header] || ![regexp {\(DURATION\s+(\d+)\)} $header -> duration]} {
  error "no TIMESCALE of 1 ps or no DURATION in $activity/activity.saif"
}
set window [expr {round(([dict get $record to_ns] - [dict get $record from_ns]) * 1000)}]
if {$duration != $window} {
  error "$activity/activity.saif lasts $duration ps, the window $window ps"
}

read_saif -scope mfw_tb/dut $activity/activity.saif

with_output_to_variable text {report_activity_annotation}
if {![regexp -line {^\s*saif\s+(\d+)} $text -> annotated] || ![regexp -line {^\s*unannotated\s+(\d+)} $text -> unannotated]} {
  error "cannot read the activity annotation:\n$text"
}

# ----------------------------------------------------------------------------
# Power of every cell
# ----------------------------------------------------------------------------

set leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
if {![llength $leaves]} {
  error "no leaf cells found in mfw_top"
}
with_output_to_variable text {report_power -instances $leaves -digits 9}
set power [dict create]
foreach line [split $text \n] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 0]]} {
    dict set power [lindex $line 4] [lrange $line 0 3]
  }
}
if {[dict size $power] != [llength $leaves]} {
  error "power of [dict size $power] cells read, [llength $leaves] in the design"
}

# ----------------------------------------------------------------------------
# Sums by level and kind
# ----------------------------------------------------------------------------
# Memories are summed apart and stay out of the standard-cell figures.

proc level_of {name} {
  global copies
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $head in $copies} {
    return $head
  }
  return top
}

proc add {key values} {
  global sums
  dict incr sums [list $key cells]
  foreach part {internal switching leakage total} value $values {
    dict set sums [list $key $part] [expr {[dict get $sums [list $key $part]] + $value}]
  }
}

set levels [list top {*}$copies srams]
set kinds  {registers clock_gates clock_tree logic}
set sums [dict create]
set active [dict create]
foreach key [list {*}$levels slices {*}[lmap kind $kinds {list top $kind}] {*}[lmap kind $kinds {list slices $kind}]] {
  dict set sums [list $key cells] 0
  dict set active $key 0
  foreach part {internal switching leakage total} {
    dict set sums [list $key $part] 0.0
  }
}

foreach inst $leaves {
  set name   [get_full_name $inst]
  set values [dict get $power $name]
  set cell   [get_lib_cells -of_objects $inst]
  if {[string match fakeram* [get_property $inst ref_name]]} {
    add srams $values
    continue
  }

  # Cells that drive a clock, other than gates and registers, are the tree.
  if {[get_property $cell is_clock_gate]} {
    set kind clock_gates
  } elseif {[get_property $cell is_sequential]} {
    set kind registers
  } elseif {[llength [get_property [lindex [get_pins -of_objects $inst -filter "direction == output"] 0] clocks]]} {
    set kind clock_tree
  } else {
    set kind logic
  }
  set level [level_of $name]
  set group [expr {$level eq "top" ? "top" : "slices"}]
  add $level $values
  if {$group eq "slices"} {
    add slices $values
  }
  add [list $group $kind] $values

  # A register counts as clocked, and a gate as open, where its clock pin
  # or gated clock switched in the window.
  if {$kind in {registers clock_gates}} {
    set pin [get_pins -quiet -of_objects $inst -filter [expr {$kind eq "registers" ? "lib_pin_name == CLK" : "lib_pin_name == GCLK"}]]
    if {[llength $pin] != 1} {
      error "$name ([get_property $inst ref_name]) has no single clock pin"
    }
    if {[lindex [get_property $pin activity] 0] > 0.0} {
      dict incr active [list $group $kind]
    }
  }
}

foreach part {cells internal switching leakage total} {
  dict set sums [list block $part] [expr {[dict get $sums [list top $part]] + [dict get $sums [list slices $part]]}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc mw {watts} {
  format %.4f [expr {$watts * 1000.0}]
}

set channel [open $report w]
puts $channel "Block power of mfw_top"
puts $channel ""
puts $channel [format "%-18s %s" generator flow/block_power.tcl]
puts $channel [format "%-18s %s" test [dict get $record test]]
puts $channel [format "%-18s %s %s" window_ns [dict get $record from_ns] [dict get $record to_ns]]
puts $channel [format "%-18s %s" corner TT]
puts $channel [format "%-18s %s" annotated_pins $annotated]
puts $channel [format "%-18s %s" unannotated_pins $unannotated]
puts $channel ""
puts $channel "Inputs (SHA-256)"
foreach key {top_netlist slice_netlist top_spef slice_spef sdc} {
  puts $channel [format "%-18s %s" $key [dict get $inputs $key]]
}
puts $channel [format "%-18s %s" saif [dict get $record saif]]
puts $channel ""
puts $channel "Power by level, mW"
puts $channel [format "%-10s %8s %10s %10s %10s %10s" level cells internal switching leakage total]
foreach level [list top {*}$copies slices block srams] {
  set row [format "%-10s %8d" $level [dict get $sums [list $level cells]]]
  foreach part {internal switching leakage total} {
    append row [format " %10s" [mw [dict get $sums [list $level $part]]]]
  }
  puts $channel $row
}
puts $channel ""
puts $channel "Standard-cell power by kind, mW (active: registers clocked, gates open)"
puts $channel [format "%-12s %11s %8s %10s %11s %8s %10s" kind "top cells" active top "slice cells" active slices]
foreach kind $kinds {
  set row [format "%-12s" $kind]
  foreach group {top slices} {
    set key [list $group $kind]
    append row [format " %11d %8s %10s" [dict get $sums [list $key cells]] \
      [expr {$kind in {registers clock_gates} ? [dict get $active $key] : "-"}] [mw [dict get $sums [list $key total]]]]
  }
  puts $channel $row
}
close $channel

puts [exec cat $report]
