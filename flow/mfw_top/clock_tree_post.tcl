# ============================================================================
# clock_tree_post.tcl : divider tap, port budgets and repair after the tree
# ============================================================================

# The slices stay on the tree, which balances each slice's clock pin against
# the latency that its timing view gives.

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Divider tap
# ----------------------------------------------------------------------------
# The tree clocks the AXI divider like any register, and the divided clock
# then starts its own tree from there, so axi_clk arrives about 330 ps after
# clk. The divider is moved to an earlier tap of the tree, chosen so that
# axi_clk arrives with clk, and its output path is upsized.

# The flow loads both corners; the tap is chosen at the slow one.
set ::tap_scene {}
if {[llength [get_scenes]] > 1} {
  set ::tap_scene [list -scene slow]
}

proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival {*}$::tap_scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_arrival {clock step} {
  set sum 0.0
  set count 0
  set index 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[incr index] % $step} continue
    with_output_to_variable text [list report_arrival {*}$::tap_scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  return [expr {$sum / max($count, 1)}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set divider [lindex [lmap inst [$block getInsts] {
  if {![string match {u_clk_rst.divider_q*} [$inst getName]]} continue
  if {![regexp {^S?DFF?H} [[$inst getMaster] getName]]} continue
  set inst
}] 0]
if {$divider eq ""} {
  utl::error FLW 931 "No divider register u_clk_rst.divider_q"
}
utl::report "Divider register [$divider getName] ([[$divider getMaster] getName])"
set divider_pin [get_pins [$divider getName]/CLK]

set divider_master [[$divider getMaster] getName]
regsub {^SDFHx\d+_} $divider_master {SDFHx4_} stronger
$divider swapMaster [[ord::get_db] findMaster $stronger]
foreach load [[[$divider findITerm QN] getNet] getITerms] {
  set inst [$load getInst]
  if {[regexp {^INVx[12]_(.*)$} [[$inst getMaster] getName] -> library]} {
    $inst swapMaster [[ord::get_db] findMaster INVx3_$library]
  }
}
estimate_parasitics -placement

set core_latency [mean_arrival clk 8]
set axi_latency  [mean_arrival axi_clk 1]
set divider_arrival [rise_arrival $divider_pin]
set wanted [expr {$divider_arrival - ($axi_latency - $core_latency)}]
utl::report [format "Latency clk %.1f ps, axi_clk %.1f ps, divider %.1f ps, divider wanted at %.1f ps" \
  $core_latency $axi_latency $divider_arrival $wanted]

# Nearest tree net, at the wanted time less the tap buffer
set tap_delay 35.0
set location [$divider getLocation]
set best ""
set best_score 1e9
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
  set arrival [rise_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
  if {$arrival eq ""} continue
  set distance 1e9
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set distance [expr {min($distance, (abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / double($dbu))}]
  }
  set score [expr {abs($arrival + $tap_delay - $wanted) + 0.5 * $distance}]
  if {$score < $best_score} {
    set best $net
    set best_score $score
  }
}
if {$best eq ""} {
  utl::error FLW 932 "No tree net for the divider tap"
}

set tap_net [odb::dbNet_create $block divider_clock]
$tap_net setSigType CLOCK
set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] divider_clock_buffer]
[$tap findITerm A] connect $best
[$tap findITerm Y] connect $tap_net
set clock_iterm [$divider findITerm CLK]
$clock_iterm disconnect
$clock_iterm connect $tap_net
$tap setLocation [lindex $location 0] [lindex $location 1]
$tap setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement

utl::report [format "Divider tapped from %s: divider %.1f ps, axi_clk %.1f ps, clk %.1f ps" [$best getName] \
  [rise_arrival $divider_pin] [mean_arrival axi_clk 1] [mean_arrival clk 8]]

# The divider's output net is part of axi_clk's source path, where the
# repair inserts no hold buffers. Its data loads (the divider's next state
# and the next flop of its scan chain) get a net of their own behind a buffer.
set data_loads {}
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set output [lindex [lmap pin [$inst getITerms] {
    if {![$pin isOutputSignal]} continue
    set pin
  }] 0]
  set feeds_clock 0
  if {$output ne "" && [$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {[string match {*u_axi_clock_mux*} [[$load getInst] getName]]} {
        set feeds_clock 1
      }
    }
  }
  if {!$feeds_clock} {
    lappend data_loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $data_loads \
  -buffer_name divider_data_buffer -net_name divider_data
estimate_parasitics -placement
utl::report "Divider data loads behind their own buffer: [llength $data_loads]"

# ----------------------------------------------------------------------------
# Long branches
# ----------------------------------------------------------------------------
# Every clock net of the tree whose driver is a buffer, with two loads or
# more, the farthest more than 75 um away, gets a twin driver
# (clock_branches.tcl). Release 1.2 read 86.7 ps flat at the far loads of a
# level-3 BUFx24 of the base top whose two loads stood 90 um south and north
# of it, and 76.7 ps in the refit top at a load 105 um from a level-4
# driver that was a BUFx12 here.

source [file join [file dirname [info script]] .. clock_branches.tcl]
split_clock_branches 75 {BUF*}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
# The SDC counts every port budget from the mean clock arrival at the
# registers: alone, the top's own; flat, the top's and the eight slices'
# 44,000 together; and in the slice, the slice's own. The budgets compose
# only where a slice's registers come, on the mean, with the top's. The tree
# builder balances a slice's clock pin against the latency that its view
# gives, and the slices' registers came 20 to 55 ps before the top's
# (release 1.2: flat mean 22.6 ps before the top's own in the base). Each
# slice's clock pin is therefore held back, by clock buffers in front of
# it, until the pin's arrival and the slice's own mean register latency
# (its routed report, TOP_SLICE_REPORT) come within half a buffer of the
# top's mean. A slice that comes late is left as it is.

if {![info exists ::env(TOP_SLICE_REPORT)] || ![file exists $::env(TOP_SLICE_REPORT)]} {
  utl::error FLW 933 "No routed report of the slice (TOP_SLICE_REPORT)"
}
set slice_latency ""
set report [open $::env(TOP_SLICE_REPORT)]
foreach line [split [read $report] \n] {
  regexp {^register latency, mean\s+([-0-9.]+) ps} $line -> slice_latency
}
close $report
if {$slice_latency eq ""} {
  utl::error FLW 934 "No mean register latency in $::env(TOP_SLICE_REPORT)"
}

set ::slice_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::slice_names [$inst getName]
  }
}

proc top_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $::slice_names} continue
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / max($count, 1)}]
}

set top_mean [top_register_mean]
set delay_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_iterm [$inst findITerm clk]
  set pin [get_pins [$inst getName]/clk]
  set stage 15.0
  set start [rise_arrival $pin]
  set arrival $start
  for {set count 0} {$count < 8} {incr count} {
    set gap [expr {$top_mean - $slice_latency - $arrival}]
    if {$gap < $stage / 2} break
    lassign [$clock_iterm getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {$x / double($dbu) - 3.0}] [expr {$y / double($dbu)}]] \
      -buffer_name slice_clock_delay -net_name slice_clock_delay]
    [[[$block findInst [get_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set previous $arrival
    set arrival [rise_arrival $pin]
    set stage [expr {max(5.0, $arrival - $previous)}]
    incr delay_buffers
  }
  utl::report [format "Slice %s: clock pin %.1f to %.1f ps with %d buffers, registers %.1f ps against the top's %.1f ps" \
    [$inst getName] $start $arrival $count [expr {$arrival + $slice_latency}] $top_mean]
}
detailed_placement
estimate_parasitics -placement
utl::report [format "Slice clock delay buffers: %d; top registers' mean now %.1f ps" $delay_buffers [top_register_mean]]

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# SLVT is let in here, where setup still misses.

unset_dont_use *_ASAP7_75t_SL
repair_timing_helper
detailed_placement
estimate_parasitics -placement
