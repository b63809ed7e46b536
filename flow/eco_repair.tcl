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

# Output budgets as flat timing reads them (ECO_FLAT_PORT_SHIFT, in ps).
# The SDC takes each budget from the mean clock arrival at the registers.
# Alone, the top's mean has only its own registers; flat, it also has the
# slices' 44,000, which the tree clocks earlier. At commit 1eeec0f the flat
# mean stood 19.0 ps before the top's own (flat timing, slow corner), so
# every clk output had that much less setup time flat than alone: the
# slices' outputs to the home agent missed by up to 15.4 ps, and the top's
# own outputs to the fabric kept a few ps. The round repairs the clk
# outputs against budgets that much later than the SDC's (370 ps for the
# home agent, 320 for the rest). The inputs gain setup time flat, and the
# hold that they lose is left to flat timing, which read +0.5 ps there:
# a trial that also held the inputs 20 ps earlier buffered 32 of them and
# cost 10 ps of input setup alone.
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
    set pin [get_pins $pin_name]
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
