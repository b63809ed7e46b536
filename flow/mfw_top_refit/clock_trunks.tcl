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
# The step after the tree (clock_tree_post.tcl) gives every long branch a
# twin driver. The repair after the tree moves and resizes clock buffers, so
# a BUFx24's net whose farthest load now lies more than 75 um from it is
# split once more here, before the root repeaters, so that a twin of a
# first-level buffer gets a repeater of its own. Split after them, in a
# first trial of this step, the twin hung on its sibling's repeater 93 um
# away, and that net was split in turn, which put the repeater and its twin
# onto their loads: the root's net then ran the whole way and read 86.0 ps
# at the far twin's input.
#
# Each twin stands halfway between the driver of its input and the centre
# of its half (clock_branches.tcl). With each driver at the centre of its
# half, as this step first stood, a twin went to y = 301 um, the level-2
# net ran 313 um to it, and sign-off read 182 ps at the twin's input
# against 150 (refit-top-15).

source [file join [file dirname [info script]] .. clock_branches.tcl]
split_clock_branches 75 {BUFx24_*}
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
