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
