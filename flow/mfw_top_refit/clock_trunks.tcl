# ============================================================================
# clock_trunks.tcl : root repeaters and long clock trunks at double width
# ============================================================================

# The routed refit top read 82.2 ps of slew at the far end of the clock
# root's net against the 75 ps limit, on 218 um of wire to two trunk buffers
# about 80 um either side of the root, where the placement estimate had read
# under 55 ps. Its driver is already the largest buffer. Clock nets whose
# pins span more than 100 um are routed at twice the width and spacing, which
# halves their resistance.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Long branches
# ----------------------------------------------------------------------------
# In the release's refit top a branch net of the tree, driven by a BUFx24,
# had eight leaf buffers from 66 um south to 94 um north of its driver, on
# 192.5 um of wire. The far leaf inputs read 77.9 ps against the flow's 70
# and sign-off's 75, and the ECO, which may only split such a net after
# every timing repair, cost 24 ps of setup when it did. Here, before global
# route and the repair that follows it, a clock net whose driver is already
# a BUFx24 and whose farthest load lies more than 75 um from it gets a twin
# of its driver on the same input net: the loads are cut in two along the
# longer side of their box, where the larger half is least wide. Each
# driver stands halfway between the driver of its input and the centre of its
# half, so that its input net and its own net share the distance. Every load
# keeps the same number of stages, so the branch stays balanced against the
# rest of the tree.
#
# On the mended netlist the tree builder drove two level-3 buffers from a
# level-2 buffer at y = 143 um, one at y = 29 um and one at y = 226 um whose
# three loads reached 118 um. With each driver at the centre of its half, as
# this step first stood, the twin went to y = 301 um, the level-2 net ran
# 313 um to it, and sign-off read 182 ps at the twin's input against 150,
# and 141 ps through the twin (refit-top-15). Halfway, the flow reads
# 92.1 ps there and 87.8 ps at the level-2 net's south load. Splitting every
# buffer's net of more than 75 um, from the root down, took those two under
# the SDC's 75 ps but moved the slices' clock pins against the registers
# that their port budgets refer to, and the flow read -12.6 ps on the
# home-agent outputs, which the top cannot repair (refit-top-18).
#
# The nets are chosen and measured before any is split, and the split comes
# before the root repeaters, so that a twin of a first-level buffer gets a
# repeater of its own. Split after them, in a first trial of this step, the
# twin hung on its sibling's repeater 93 um away, and that net was split in
# turn, which put the repeater and its twin onto their loads: the root's net
# then ran the whole way and read 86.0 ps at the far twin's input.

set split_reach [expr {75 * $dbu}]
set branch_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![string match BUFx24_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$reach <= $split_reach || [llength $loads] < 2} continue
  lappend branch_nets [list $net $loads $reach]
}

proc place_between {inst points from_x from_y} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set x [expr {($centre_x + $from_x - [[$inst getMaster] getWidth]) / 2}]
  set y [expr {($centre_y + $from_y - [[$inst getMaster] getHeight]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc span {points axis} {
  set values [lmap point $points {lindex $point $axis}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set twins 0
foreach branch $branch_nets {
  lassign $branch net loads reach
  set driver_inst [[$net getFirstOutput] getInst]

  set axis [expr {[span $loads 2] > [span $loads 1] ? 2 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set best_cut 1
  set best_width ""
  for {set cut 1} {$cut < [llength $loads]} {incr cut} {
    set first  [lrange $loads 0 [expr {$cut - 1}]]
    set second [lrange $loads $cut end]
    set width [expr {max([span $first 1] + [span $first 2], [span $second 1] + [span $second 2])}]
    if {$best_width eq "" || $width < $best_width} {
      set best_width $width
      set best_cut $cut
    }
  }
  set first  [lrange $loads 0 [expr {$best_cut - 1}]]
  set second [lrange $loads $best_cut end]

  set input_net [[$driver_inst findITerm A] getNet]
  set input_driver [$input_net getFirstOutput]
  if {$input_driver eq "NULL"} {
    utl::error FLW 922 "Clock branch [$net getName]: its driver's input has no driving cell"
  }
  lassign [$input_driver getAvgXY] found from_x from_y
  set twin [odb::dbInst_create $block [$driver_inst getMaster] "clock_branch_twin_$twins"]
  set twin_net [odb::dbNet_create $block "clock_branch_twin_net_$twins"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $input_net
  [$twin findITerm Y] connect $twin_net
  foreach load $second {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  place_between $driver_inst $first $from_x $from_y
  place_between $twin $second $from_x $from_y
  utl::report [format "Clock branch %s: %d loads up to %.1f um from [$driver_inst getName], %d moved to [$twin getName]" \
    [$net getName] [llength $loads] [expr {$reach / double($dbu)}] [llength $second]]
  incr twins
}
utl::report "Clock branches split: $twins"
detailed_placement

# ----------------------------------------------------------------------------
# Root repeaters
# ----------------------------------------------------------------------------
# Laid out from the base's final netlist, the root's net still read 79.1 ps
# at its north end at double width (146 um on M7, 65 um on M6), and at
# triple width the router took it round 316 um and read 158 ps. The root
# buffer drives only the two first-level buffers, about 86 um away each, so
# each gets a BUFx24 halfway along its branch. Both halves of the tree then
# gain the same stage, and the repairs after global route and the ECO see it.

set root_port [$block findBTerm clk]
set root_net  [$root_port getNet]
set root_buffer ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq ""} {
  utl::error FLW 921 "No root buffer on the clk port's net"
}
set root_output [[$root_buffer findITerm Y] getNet]
lassign [$root_buffer getLocation] root_x root_y
set repeaters 0
foreach iterm [$root_output getITerms] {
  if {![$iterm isInputSignal]} continue
  set sink [$iterm getInst]
  lassign [$sink getLocation] sink_x sink_y
  set x [expr {($root_x + $sink_x) / 2.0 / $dbu}]
  set y [expr {($root_y + $sink_y) / 2.0 / $dbu}]
  set repeater [insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -load_pins [get_pins [$sink getName]/A] \
    -location [list $x $y] -buffer_name clock_root_repeater -net_name clock_root_branch]
  [[[$block findInst [get_name $repeater]] findITerm Y] getNet] setSigType CLOCK
  incr repeaters
}
utl::report "Clock root [$root_buffer getName]: $repeaters branch repeaters"
detailed_placement

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

create_ndr -name clock_trunk -width *2 -spacing *2

set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= 100 * $dbu} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend trunks [$net getName]
}
utl::report "Clock trunks at double width: [llength $trunks] ([join $trunks {, }])"
