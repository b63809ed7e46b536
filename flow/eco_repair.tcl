# ============================================================================
# eco_repair.tcl : last timing and slew repair on a routed level
# ============================================================================

# Runs in the flow's environment on a copy of the routed database, with its
# extracted parasitics at both corners. Only the cells that the repair adds,
# resizes or moves get new wires; every other wire stays as routed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)

# Constraints that the level's sign-off reads after its own
# (ECO_EXTRA_SDC_FILES): the refit slice's home-agent output budgets, which
# flat timing of the refit gives (constraints/mfw_slice_refit_home.sdc).
if {[info exists ::env(ECO_EXTRA_SDC_FILES)]} {
  foreach sdc $::env(ECO_EXTRA_SDC_FILES) {
    read_sdc $sdc
    utl::report "ECO: read $sdc"
  }
}

# Port budgets as flat timing reads them (ECO_FLAT_OFFSET and
# ECO_FLAT_MARGIN, in ps). The SDC takes each budget from the mean clock
# arrival at the registers. Alone, the top's mean has only its own
# registers; flat, it also has the slices' 44,000. ECO_FLAT_OFFSET is the
# top's mean less the flat mean, read by flat timing of the database that
# the round starts from (scripts/flat_offset.py): where it is positive, flat
# timing gives every clk output that much less setup time and every clk
# input that much less hold, and where it is negative, the inputs less setup
# time and the outputs less hold. Flat timing also gives less clock
# reconvergence credit: the register that the budgets count from stands in
# a slice copy, whose clock path shares only the tree's first stages with
# the top's registers, and a refit of this flow read -6.0 ps flat on a
# fabric output that the top alone, repaired against the offset and 3 ps,
# met. ECO_FLAT_MARGIN allows for that credit in either direction, so the
# round repairs setup and hold at every clk port against budgets moved by
# the offset and the margin, or by the margin less the offset. In release 1.2 the base's flat mean stood 22.6 ps before the
# top's own, and rounds against a fixed 23 ps left -2.4 ps of flat setup at
# fab1_wb_credit and -1.4 ps of flat hold at three fabric inputs, which the
# SDC alone had repaired.
if {[info exists ::env(ECO_FLAT_OFFSET)] && $::env(ECO_FLAT_OFFSET) ne ""} {
  set offset $::env(ECO_FLAT_OFFSET)
  set margin $::env(ECO_FLAT_MARGIN)
  set early [expr {max(0.0, $offset + $margin)}]
  set late  [expr {max(0.0, -$offset + $margin)}]
  set outside [at_mean_arrival clk]
  set home_outputs  [get_ports -filter "direction == output" ha*]
  set other_outputs [get_ports -filter "direction == output" {fab* clk_div_phase scan_out*}]
  set home_inputs   [get_ports -filter "direction == input" ha*]
  set fabric_inputs [get_ports -filter "direction == input" fab*]
  set_output_delay {*}$outside -max [expr {370 + $early}] $home_outputs
  set_output_delay {*}$outside -max [expr {320 + $early}] $other_outputs
  set_output_delay {*}$outside -min [expr {-$late}] [concat $home_outputs $other_outputs]
  set_input_delay  {*}$outside -max [expr {360 + $late}] $home_inputs
  set_input_delay  {*}$outside -max [expr {300 + $late}] $fabric_inputs
  set_input_delay  {*}$outside -min [expr {-$early}] [concat $home_inputs $fabric_inputs]
  utl::report [format "ECO: flat offset %.1f ps, margin %.1f ps: clk outputs %.1f ps later for setup and %.1f ps for hold, fabric and home-agent inputs %.1f ps later for setup and %.1f ps earlier for hold" \
    $offset $margin $early $late $late $early]
}

# ECO_FLAT_PORT_SHIFT (ps) repairs the clk outputs alone against budgets a
# fixed amount later. The flow no longer sets it; the port rounds of release
# 1.2 (commit 4e62390) ran with it at 23 ps on the base top and 20 ps on the
# refit top.
if {[info exists ::env(ECO_FLAT_PORT_SHIFT)] && $::env(ECO_FLAT_PORT_SHIFT) > 0} {
  set shift $::env(ECO_FLAT_PORT_SHIFT)
  set outside [at_mean_arrival clk]
  set home_outputs  [get_ports -filter "direction == output" ha*]
  set other_outputs [get_ports -filter "direction == output" {fab* clk_div_phase scan_out*}]
  set_output_delay {*}$outside -max [expr {370 + $shift}] $home_outputs
  set_output_delay {*}$outside -max [expr {320 + $shift}] $other_outputs
  utl::report "ECO: [llength $home_outputs] home-agent and [llength $other_outputs] other clk outputs repaired against budgets $shift ps later"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# ----------------------------------------------------------------------------
# State before the repair
# ----------------------------------------------------------------------------

remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Hold cells on home-agent outputs (ECO_HOME_HOLD_BUFFERS = 1)
# ----------------------------------------------------------------------------
# The hold repair after the tree put chains of hold cells between slice
# outputs and the home-agent ports, which the routed top no longer needs: at
# top-22, four hold cells on ha3_hdr[42] stood on a path with 72 ps of hold
# at the fast corner alone and 91 ps flat, and cost that output about 75 ps
# of setup at the slow corner, where flat timing read -9.4 ps. A chain of n
# cells from the slice pin towards the port's buffer is taken out when the
# port's hold slack, the worse of both corners, is at least 15 ps plus 12 ps
# for each cell (a hold cell here gives at most 10.5 ps at the fast corner).
# The hold repair of the same round puts back what a path then needs, and
# the setup repair and flat timing see the rest.

set ::eco_merged_nets {}
if {[info exists ::env(ECO_HOME_HOLD_BUFFERS)] && $::env(ECO_HOME_HOLD_BUFFERS)} {
  set removable {}
  foreach port [get_ports -filter "direction == output" ha*] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    # The port's own buffer stays; the chain starts at its input.
    set chain {}
    set inst [$driver getInst]
    while {1} {
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set previous [[$input getNet] getFirstOutput]
      if {$previous eq "NULL"} break
      set previous_inst [$previous getInst]
      if {![string match hold* [$previous_inst getName]]} break
      if {[llength [[$previous getNet] getITerms]] != 2} break
      lappend chain $previous_inst
      set inst $previous_inst
    }
    if {![llength $chain]} continue
    set paths [find_timing_paths -path_delay min -to $port]
    if {![llength $paths]} continue
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    if {$slack < 15 + 12 * [llength $chain]} continue
    foreach cell $chain {
      lappend removable [$cell getName]
      foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend ::eco_merged_nets [[$iterm getNet] getName]
        }
      }
    }
  }
  if {[llength $removable]} {
    set cells [get_cells $removable]
    if {[llength $cells] != [llength $removable]} {
      utl::error FLW 941 "ECO: [llength $removable] hold cells listed, [llength $cells] found"
    }
    remove_buffers {*}$removable
  }
  utl::report "ECO: [llength $removable] hold cells taken out of home-agent output paths"
}

# ----------------------------------------------------------------------------
# Clock detours
# ----------------------------------------------------------------------------
# ECO_CLOCK_DETOURS = 1: a clock buffer whose only load is a slice's clock
# pin, and whose wire the router took over twice the distance between its
# pins and 10 um more, is stood beside that pin, so that the net runs
# straight on the pin's own layer. In refit-top-10 the net to u_slice6's
# clock pin ran 75 um, up to M7, for a span of 25 um, since the tracks that
# run north beside the slices' west edge are taken by the nets to their
# pins; that slice was clocked 18 ps after u_slice7 on the same branch.
# Only such a net moves, so the other slices keep their arrival.

set moved 0
if {[info exists ::env(ECO_CLOCK_DETOURS)] && $::env(ECO_CLOCK_DETOURS)} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    if {[llength $loads] != 1} continue
    set pin [lindex $loads 0]
    if {![[[$pin getInst] getMaster] isBlock]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    lassign [$pin getAvgXY] found px py
    set span [expr {abs($dx - $px) + abs($dy - $py)}]
    set length [$wire getLength]
    if {$length <= 2 * $span + 10000} continue
    set inst [$driver getInst]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {$px - $width - 500}]
    set y [expr {$py - $height / 2}]
    utl::report "ECO: [$net getName], [format %.1f [expr {$length / 1000.0}]] um for a span of [format %.1f [expr {$span / 1000.0}]] um: [$inst getName] moved beside [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    $inst setLocation $x $y
    incr moved
  }
}

# ----------------------------------------------------------------------------
# Long clock branches
# ----------------------------------------------------------------------------
# ECO_CLOCK_BRANCHES = 1: every clock net of the routed tree whose driver is
# a buffer of any size, with two loads or more, the farthest more than 75 um
# away, gets a twin driver (clock_branches.tcl), as after the tree
# (clock_tree_post.tcl): the repairs after it move and resize clock buffers,
# and the refit top's root repeaters lengthen the nets that they drive.
# Like a clock detour, the round repairs nothing, since the moved nets'
# parasitics are those of their old wires; the next round reads new ones.

if {[info exists ::env(ECO_CLOCK_BRANCHES)] && $::env(ECO_CLOCK_BRANCHES)} {
  source [file join [file dirname [info script]] clock_branches.tcl]
  incr moved [split_clock_branches 75 {BUF*}]
}

# ----------------------------------------------------------------------------
# Clock gates behind far enables
# ----------------------------------------------------------------------------
# ECO_GATING_SKEW = 1: a clock gate whose gating check has less setup slack
# than the round's setup margin gets a clock buffer in front of its clock
# pin, so that the gate and its registers take their clock one buffer
# later; the repair that follows sees the registers' new timing. The tree
# clocks a gate about 170 ps before the registers' mean, so as to balance
# its gated subtree, and the repair cannot shorten an enable that crosses
# the die: in the base top of this flow the input fab0_wb_valid, at
# y = 311 um, reached the enable of a gate at y = 40 um through five
# buffers, and sign-off read -0.3 ps at that check where the flow read
# +4.8 ps. A gate whose clock pin is not driven by a clock buffer is left
# as it is.

set skewed 0
if {!$moved && [info exists ::env(ECO_GATING_SKEW)] && $::env(ECO_GATING_SKEW)} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [get_pins -quiet [$inst getName]/ENA]
    if {![llength $enable]} continue
    set paths [find_timing_paths -path_delay max -to $enable]
    if {![llength $paths]} continue
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    if {$slack >= $::env(ECO_SETUP_MARGIN)} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend gates [list $inst $slack]
  }
  foreach gate $gates {
    lassign $gate inst slack
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [$inst getName]/CLK] \
      -location [list [expr {$x / 1000.0 - 2.0}] [expr {$y / 1000.0}]] \
      -buffer_name gating_clock_delay -net_name gating_clock_delay]
    [[[$block findInst [get_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    utl::report [format "ECO: clock gate %s, gating check %.1f ps: clock buffer %s in front" \
      [$inst getName] $slack [get_name $buffer]]
    incr skewed
  }
  utl::report "ECO: $skewed clock gates take their clock one buffer later"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# ECO_PORT_SKEW = 1: each clock net that carries a register of a clk port
# path more than 25 ps before the mean clock arrival takes a buffer in front
# of its driver (port_skew.tcl), so that sign-off, which holds such
# registers to 35.7 ps at every corner, keeps a margin over the flow's
# extraction.

if {!$moved && [info exists ::env(ECO_PORT_SKEW)] && $::env(ECO_PORT_SKEW)} {
  source [file join [file dirname [info script]] port_skew.tcl]
  set skew_scene {}
  if {[llength [get_scenes]] > 1} {
    set skew_scene [list -scene slow]
  }
  port_skew_delay_leaves $skew_scene 25
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# SLVT is let in, as in the repair after the tree. Hold is repaired only
# where it fails: a margin here buffered thousands of paths that met.

# A slew round (ECO_SLEW_ONLY = 1) leaves timing as it is and repairs only
# the slews that the wires of the round before it left.

# A round that moved a clock buffer repairs nothing, since the moved nets'
# parasitics are those of their old wires; the next round reads new ones.
unset_dont_use *_ASAP7_75t_SL
set slew_only [expr {[info exists ::env(ECO_SLEW_ONLY)] && $::env(ECO_SLEW_ONLY)}]
# ECO_SLEW_FIRST = 1 also repairs slew ahead of timing. A slew repair buffers
# a net on its old wire, and in refit-top-13 three buffers that it stood on
# a detoured net to a slice input cost 19 ps, which the setup repair of the
# same round, run before it, never saw.
set slew_first [expr {[info exists ::env(ECO_SLEW_FIRST)] && $::env(ECO_SLEW_FIRST)}]
if {$moved} {
  utl::report "ECO: $moved clock buffers moved, no repair in this round"
} elseif {!$slew_only} {
  if {$slew_first} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

set upsized 0
set buffered 0
if {!$moved} {
  # Slew last, since the setup repair also sizes cells down. Aiming 20% under
  # the limits, for sign-off's extraction, which read slews up to 16% above
  # the flow's, only resized cells and cost 11 ps of setup, so the aim is 10%.
  repair_design -slew_margin 10 -cap_margin 10

  # Case analysis holds test_mode in every mode, and this timer gives a held
  # net no slew, where sign-off times it as any other net. The net from the
  # port to the slices is repaired once more with the case analysis lifted.
  set held [get_ports -quiet test_mode]
  if {[llength $held]} {
    unset_case_analysis $held
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 $held
  }

  # The resizer leaves registers, clock buffers and the slices' output pins as
  # they are. A register or a large clock buffer whose output net breaks the
  # slew limit is upsized, and a slice output gets a buffer beside its pin.
  with_output_to_variable violators {report_check_types -max_slew -violators}
  set drivers [dict create]
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    # A port's own slew comes from the parent's driver; nothing here drives it.
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      utl::report "ECO: $pin_name is no cell pin, left as it is"
      continue
    }
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [$db_net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [$db_net getName] $driver
    }
  }

  # A level may also let smaller clock buffers, such as the tree's leaf
  # drivers, grow to BUFx12f (ECO_SMALL_CLOCK_BUFFERS, a list of sizes).
  set small_clock_buffers ""
  if {[info exists ::env(ECO_SMALL_CLOCK_BUFFERS)]} {
    set small_clock_buffers [join $::env(ECO_SMALL_CLOCK_BUFFERS) "|"]
  }

  # Likewise a clock gate whose output net breaks the limit may grow to ICGx5
  # (ECO_GROW_CLOCK_GATES = 1).
  set grow_clock_gates [expr {[info exists ::env(ECO_GROW_CLOCK_GATES)] && $::env(ECO_GROW_CLOCK_GATES)}]

  foreach {net_name driver} $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFHx[12]_(.*)$} $master -> library]} {
      $inst swapMaster [[ord::get_db] findMaster SDFHx3_$library]
      incr upsized
    } elseif {[regexp {^BUFx(16f|12f|12|10)_(.*)$} $master -> size library]
              && [[$driver getNet] getSigType] eq "CLOCK"} {
      $inst swapMaster [[ord::get_db] findMaster BUFx24_$library]
      incr upsized
    } elseif {$small_clock_buffers ne ""
              && [regexp "^BUFx($small_clock_buffers)_(.*)\$" $master -> size library]
              && [[$driver getNet] getSigType] eq "CLOCK"} {
      $inst swapMaster [[ord::get_db] findMaster BUFx12f_$library]
      incr upsized
    } elseif {$grow_clock_gates && [regexp {^ICGx[1-4]_(.*)$} $master -> library]
              && [[$driver getNet] getSigType] eq "CLOCK"} {
      $inst swapMaster [[ord::get_db] findMaster ICGx5_$library]
      incr upsized
    } elseif {[[$inst getMaster] isBlock]} {
      lassign [$driver getAvgXY] found x y
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets $net_name] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_pin_buffer -net_name eco_pin_net
      incr buffered
    }
  }
}
utl::report "ECO: $upsized registers, clock buffers and clock gates upsized, $buffered slice outputs buffered for slew"
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of the changed cells
# ----------------------------------------------------------------------------
# Nets at a new, resized or moved cell lose their wires and are routed
# again. The router keeps all other wires.

set changed_nets [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed_nets [$net getName] $net
  }
}
foreach name $::eco_merged_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed_nets $name $net
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [dict size $changed_nets] nets to route again"

source $::env(FASTROUTE_TCL)
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
