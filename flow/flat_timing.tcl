# ============================================================================
# flat_timing.tcl : timing of the top and every slice copy, flat
# ============================================================================

# One mode and one corner are timed per session, as in sign-off, since a
# session with both corners gives the divided clock the slow corner's latency.

set platform $::env(FLOW_HOME)/platforms/asap7
set mode     $::env(REPORT_MODE)
set corner   $::env(REPORT_CORNER)
set process  [dict get {slow SS fast FF} $corner]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cells come first, since the first library read sets the time unit (ps)
# and the memories' views are in ns.

foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# No LEF is read, so the design is linked from Liberty alone and keeps its
# hierarchy. Tap, fill and decap cells then stand as empty boxes. The slice
# is read last, so that its netlist replaces any empty module of the same
# name that the top's netlist declares.

read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design mfw_top

set copies [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == mfw_slice" *] {get_full_name $cell}]]
if {![llength $copies]} {
  error "no instance of mfw_slice in $::env(TOP_NETLIST)"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A trial without SPEF times pin loads alone, while the levels are not yet
# routed, and its report says so.

set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
set top_spef   [expr {[info exists ::env(TOP_SPEF)]   ? $::env(TOP_SPEF)   : ""}]
set slice_spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : ""}]

if {$top_spef ne "" && $slice_spef ne ""} {
  set parasitics spef
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $slice_spef
  }
} elseif {$trial && $top_spef eq "" && $slice_spef eq ""} {
  set parasitics none
} else {
  error "give TOP_SPEF and SLICE_SPEF, or neither with FLAT_TRIAL=1"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The memories have a typical view only, so they keep the wider derate that
# the slice's own constraints give them.
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ----------------------------------------------------------------------------
# Level of each pin
# ----------------------------------------------------------------------------

proc level_of {name} {
  global copies
  set head [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $head in $copies} {
    return $head
  }
  return top
}

# ----------------------------------------------------------------------------
# Parasitic annotation by level
# ----------------------------------------------------------------------------
# A driver counts as unannotated only where its net has loads, since the
# netlists leave some adder outputs open. Tie cells are left out, since a
# constant is not timed. A name that is found neither as a pin nor as a port
# counts as unannotated.

set unannotated [dict create top 0]
foreach copy $copies {
  dict set unannotated $copy 0
}
if {$parasitics eq "spef"} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  foreach line [split $text \n] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set cell [get_cells -of_objects $driver]
      if {![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} continue
    } else {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      dict incr unannotated [level_of $name]
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    dict incr unannotated [level_of [get_full_name $driver]]
  }
}

# ----------------------------------------------------------------------------
# Clock arrival at registers and memories
# ----------------------------------------------------------------------------
# Latency is read at each sink midway between its early and late arrival,
# less the clock's rising edge. Clock gates and the divider drive clocks of
# their own and are no sinks.

set edge_time [dict create]
foreach clock [all_clocks] {
  dict set edge_time [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

set registers   [dict create top 0]
set memory_pins [dict create top 0]
set unclocked   [dict create top 0]
foreach copy $copies {
  dict set registers $copy 0
  dict set memory_pins $copy 0
  dict set unclocked $copy 0
}
set latency [dict create]

# Registers that start a generated clock's source path (the AXI divider)
set generators [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach start [get_fanin -to $source -startpoints_only] {
      foreach cell [get_cells -quiet -of_objects $start] {
        dict set generators [get_full_name $cell] 1
      }
    }
  }
}

foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set drives_clock [dict exists $generators [get_full_name $cell]]
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} continue

  set name  [get_full_name $pin]
  set level [level_of $name]
  set is_memory [string match fakeram* [get_property $cell ref_name]]
  if {$is_memory} {
    dict incr memory_pins $level
  } else {
    dict incr registers $level
  }

  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set arrivals [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
  if {![llength $arrivals]} {
    dict incr unclocked $level
  }
  foreach {match clock early late} $arrivals {
    set value [expr {($early + $late) / 2.0 - [dict get $edge_time $clock]}]
    dict lappend latency [list $clock $level] $value
    dict lappend latency [list $clock all] $value
    if {$is_memory} {
      dict lappend latency [list $clock memories] $value
    }
  }
}

# ----------------------------------------------------------------------------
# Clock net transition
# ----------------------------------------------------------------------------

set clock_slew 0.0
set clock_slew_pin none
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew} {
      set clock_slew $slew
      set clock_slew_pin [get_full_name $pin]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc field {channel name value {unit ""}} {
  puts $channel [string trimright [format "%-30s %12s %s" $name $value $unit]]
}

set setup_paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set hold_paths  [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]

set report [open $::env(REPORT_FILE) w]
puts $report "Flat timing of mfw_top"
puts $report ""
field $report "mode" $mode
field $report "corner" $corner
field $report "parasitics" $parasitics
field $report "slice copies" [llength $copies]
field $report "endpoints" [sta::endpoint_count]
field $report "worst setup slack" [ps [sta::worst_slack_cmd max]] ps
field $report "total negative setup slack" [ps [sta::total_negative_slack_cmd max]] ps
field $report "setup paths" [llength $setup_paths]
field $report "worst hold slack" [ps [sta::worst_slack_cmd min]] ps
field $report "total negative hold slack" [ps [sta::total_negative_slack_cmd min]] ps
field $report "hold paths" [llength $hold_paths]
field $report "worst clock transition" [format %.1f $clock_slew] ps
field $report "worst clock transition pin" $clock_slew_pin
puts $report ""

puts $report "Levels"
puts $report [format "%-10s %10s %10s %10s %12s" level registers memories unclocked unannotated]
foreach level [list top {*}$copies] {
  puts $report [format "%-10s %10d %10d %10d %12d" $level [dict get $registers $level] \
    [dict get $memory_pins $level] [dict get $unclocked $level] [dict get $unannotated $level]]
}
puts $report ""

puts $report "Clock latency"
puts $report [format "%-8s %-10s %7s %8s %8s %8s %8s" clock level sinks least mean most skew]
foreach clock [lsort [dict keys $edge_time]] {
  foreach level [list top {*}$copies memories all] {
    if {![dict exists $latency [list $clock $level]]} continue
    set values [dict get $latency [list $clock $level]]
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    puts $report [format "%-8s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $clock $level [llength $values] \
      $least [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $most [expr {$most - $least}]]
  }
}
puts $report ""

foreach {title paths} [list "Worst setup paths" $setup_paths "Worst hold paths" $hold_paths] {
  puts $report $title
  foreach path $paths {
    puts $report [format "%8s  %s -> %s" [ps [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
  }
  puts $report ""
}
close $report

# ----------------------------------------------------------------------------
# Home-agent outputs by slice copy (HOME_TABLE_FILE)
# ----------------------------------------------------------------------------
# For each slice copy, the worst setup path from that copy to a home-agent
# output port of the top, split where it leaves the copy: the launch clock's
# latency, the arrival at the last pin inside the copy, and the part beyond
# it (the slice's output wire, the top's port buffer and its wire to the
# port). With the copy's mean register latency and the mean that the SDC's
# port budgets count from, it gives the slice's home-agent output budget
# that flat timing asks for (runs/refit.rst).

if {[info exists ::env(HOME_TABLE_FILE)] && $::env(HOME_TABLE_FILE) ne ""} {
  set flat_mean [mean_clock_arrival clk]
  set home_ports [get_ports -filter "direction == output" ha*]
  if {![llength $home_ports]} {
    error "no home-agent output port"
  }
  set table [open $::env(HOME_TABLE_FILE) w]
  puts $table [format "%-10s %8s %8s %8s %8s %8s %8s %8s  %s" copy mean offset slack launch inside beyond required endpoint]
  set home_paths [find_timing_paths -path_delay max -to $home_ports -group_path_count [llength $home_ports] \
                  -endpoint_path_count 1 -sort_by_slack]
  set ports_file [open $::env(HOME_TABLE_FILE).ports w]
  set worst_path [dict create]
  foreach path $home_paths {
    set level [level_of [get_full_name [$path startpoint]]]
    puts $ports_file [format "%-16s %-10s %8.1f" [get_full_name [$path pin]] $level [sta::time_sta_ui [$path slack]]]
    if {![dict exists $worst_path $level]} {
      dict set worst_path $level $path
    }
  }
  close $ports_file
  foreach copy $copies {
    set values [dict get $latency [list clk $copy]]
    set copy_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {![dict exists $worst_path $copy]} {
      error "no path from $copy to a home-agent output"
    }
    set path [dict get $worst_path $copy]
    set port [get_full_name [$path pin]]
    with_output_to_variable text {report_checks -path_delay max -to [get_ports $port] -digits 3}
    set launch ""
    set inside ""
    set arrival ""
    set required ""
    foreach line [split $text \n] {
      if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock network delay} $line -> delay time] && $launch eq ""} {
        set launch $delay
      } elseif {[regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> time]} {
        if {$arrival eq ""} {
          set arrival $time
        }
      } elseif {[regexp {^\s*([-0-9.]+)\s+data required time} $line -> time]} {
        if {$required eq ""} {
          set required $time
        }
      } elseif {$arrival eq "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
        if {[string match "$copy/*" $pin]} {
          set inside $time
        }
      }
    }
    if {$launch eq "" || $inside eq "" || $arrival eq "" || $required eq ""} {
      error "path from $copy to $port not parsed"
    }
    puts $table [format "%-10s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $copy $copy_mean \
      [expr {$copy_mean - $flat_mean}] [sta::time_sta_ui [$path slack]] $launch $inside \
      [expr {$arrival - $inside}] $required $port]
  }
  puts $table [format "flat mean clock arrival %.1f ps" $flat_mean]
  close $table
  puts [exec cat $::env(HOME_TABLE_FILE)]
}

puts [exec cat $::env(REPORT_FILE)]
