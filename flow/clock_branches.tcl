# ============================================================================
# clock_branches.tcl : a twin driver for each long branch of a clock tree
# ============================================================================

# Sourced after the tree of both tops (mfw_top/clock_tree_post.tcl), by the
# refit top before global route (mfw_top_refit/clock_trunks.tcl) and by the
# ECO of both tops (eco_repair.tcl, ECO_CLOCK_BRANCHES).
#
# split_clock_branches reach masters: a clock net whose driver's master
# matches one of the glob patterns in masters and is driven by a cell, with
# at least two loads, and
# whose farthest load lies more than reach um from its driver, gets a twin
# of its driver on the same input net. The loads are cut in two along the
# longer side of their box, where the larger half is least wide. Each driver
# stands halfway between the driver of its input and the centre of its half,
# so that its input net and its own net share the distance. Every load keeps
# the same number of stages, so the branch stays balanced against the rest
# of the tree. The nets are chosen and measured before any is split. The
# procedure places the drivers and leaves legalization to the caller; it
# returns the number of twins.

proc clock_branch_place_between {inst points from_x from_y} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set x [expr {($centre_x + $from_x - [[$inst getMaster] getWidth]) / 2}]
  set y [expr {($centre_y + $from_y - [[$inst getMaster] getHeight]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_branch_span {points axis} {
  set values [lmap point $points {lindex $point $axis}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc split_clock_branches {reach masters} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set split_reach [expr {$reach * $dbu}]

  set branch_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[[$driver getInst] getMaster] getName]
    set matched 0
    foreach pattern $masters {
      if {[string match $pattern $master]} {
        set matched 1
      }
    }
    if {!$matched} continue
    # The tree's root buffer, whose input is the clock port, is left as it
    # is: a twin would load the port's net, which the parent drives.
    set input_net [[[$driver getInst] findITerm A] getNet]
    if {$input_net eq "NULL" || [$input_net getFirstOutput] eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    set far 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$far <= $split_reach || [llength $loads] < 2} continue
    lappend branch_nets [list $net $loads $far]
  }

  # Twins are numbered on from any that an earlier step made.
  set index 0
  while {[$block findInst "clock_branch_twin_$index"] ne "NULL"} {
    incr index
  }

  set twins 0
  foreach branch $branch_nets {
    lassign $branch net loads far
    set driver_inst [[$net getFirstOutput] getInst]

    set axis [expr {[clock_branch_span $loads 2] > [clock_branch_span $loads 1] ? 2 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set best_cut 1
    set best_width ""
    for {set cut 1} {$cut < [llength $loads]} {incr cut} {
      set first  [lrange $loads 0 [expr {$cut - 1}]]
      set second [lrange $loads $cut end]
      set width [expr {max([clock_branch_span $first 1] + [clock_branch_span $first 2],
                           [clock_branch_span $second 1] + [clock_branch_span $second 2])}]
      if {$best_width eq "" || $width < $best_width} {
        set best_width $width
        set best_cut $cut
      }
    }
    set first  [lrange $loads 0 [expr {$best_cut - 1}]]
    set second [lrange $loads $best_cut end]

    set input_net [[$driver_inst findITerm A] getNet]
    lassign [[$input_net getFirstOutput] getAvgXY] found from_x from_y
    set twin [odb::dbInst_create $block [$driver_inst getMaster] "clock_branch_twin_$index"]
    set twin_net [odb::dbNet_create $block "clock_branch_twin_net_$index"]
    $twin_net setSigType CLOCK
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      $twin_net setNonDefaultRule $rule
    }
    [$twin findITerm A] connect $input_net
    [$twin findITerm Y] connect $twin_net
    foreach load $second {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    clock_branch_place_between $driver_inst $first $from_x $from_y
    clock_branch_place_between $twin $second $from_x $from_y
    utl::report [format "Clock branch %s: %d loads up to %.1f um from %s (%s), %d moved to %s" \
      [$net getName] [llength $loads] [expr {$far / double($dbu)}] [$driver_inst getName] \
      [[$driver_inst getMaster] getName] [llength $second] [$twin getName]]
    incr twins
    incr index
  }
  utl::report "Clock branches split: $twins"
  return $twins
}
