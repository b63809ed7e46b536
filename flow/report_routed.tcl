# ============================================================================
# report_routed.tcl : extracted timing of a routed level, one corner
# ============================================================================

# One corner is loaded per session, as in sign-off, since a session with both
# gives a generated or propagated clock the slow corner's latency.

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set corner $::env(REPORT_CORNER)
set process [dict get {slow SS fast FF} $corner]

foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
foreach pattern [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}] {
  read_liberty [string map [list CORNER $corner] $pattern]
}

read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------
# Latency is read at every register clock pin, root gate included, midway
# between the early and late arrival. Memories are listed apart.

proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [rise_arrival $pin]
  if {$arrival ne ""} {
    lappend register_arrivals $arrival
  }
}

set memory_arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set arrival [rise_arrival [get_pins [$inst getName]/clk]]
  if {$arrival ne ""} {
    lappend memory_arrivals $arrival
  }
}

# ----------------------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------------------

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# ----------------------------------------------------------------------------
# Summary and worst paths
# ----------------------------------------------------------------------------

set summary [open $::env(REPORT_FILE) w]
proc line {channel name value unit} {
  puts $channel [format "%-28s %10s %s" $name $value $unit]
}
line $summary "mode and corner" "$::env(REPORT_MODE)/$corner" ""
line $summary "worst setup slack" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps
line $summary "total negative slack" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps
line $summary "worst hold slack" [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps
line $summary "register latency, least" [format %.1f [tcl::mathfunc::min {*}$register_arrivals]] ps
line $summary "register latency, mean" [format %.1f [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]] ps
line $summary "register latency, most" [format %.1f [tcl::mathfunc::max {*}$register_arrivals]] ps
line $summary "register skew" [format %.1f [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]] ps
if {[llength $memory_arrivals]} {
  line $summary "macro clock pin, least" [format %.1f [tcl::mathfunc::min {*}$memory_arrivals]] ps
  line $summary "macro clock pin, most" [format %.1f [tcl::mathfunc::max {*}$memory_arrivals]] ps
}
line $summary "logic cells" $cells ""
line $summary "SLVT share" [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] %
puts $summary ""

foreach {delay count} {max 20 min 10} {
  puts $summary "Worst $delay paths"
  foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $summary [format "%8.1f  %s -> %s" [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
  }
  puts $summary ""
}
close $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $::env(REPORT_FILE)
puts [exec cat $::env(REPORT_FILE)]
