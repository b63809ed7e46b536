# ============================================================================
# clock_tree_post.tcl : memory clocks, port budgets and repair after the tree
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# The tree below each memory's old net is walked through buffers and
# inverters, but not through clock gates, whose enables the memory does not
# share. The leaf buffer nearest the memory's clock pin gets a twin beside the
# pin, fed from the same net, so that the memory is clocked at the leaves'
# latency over a short wire.

proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output [lindex [lmap pin [$inst getITerms] {
      if {![$pin isOutputSignal]} continue
      set pin
    }] 0]
    set below [leaf_buffers [$output getNet]]
    if {[llength $below]} {
      lappend leaves {*}$below
    } else {
      lappend leaves $inst
    }
  }
  return $leaves
}

set twins 0
dict for {name net_name} $::memory_clocks {
  set memory [$block findInst $name]
  set clock_pin [$memory findITerm clk]
  set pin_box [$clock_pin getBBox]
  set best ""
  foreach leaf [leaf_buffers [$block findNet $net_name]] {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 921 "No register tree below the clock of memory $name"
  }

  set twin [odb::dbInst_create $block [$best getMaster] "memory_clock_buffer_$twins"]
  set twin_net [odb::dbNet_create $block "memory_clock_$twins"]
  $twin_net setSigType CLOCK
  foreach pin [$best getITerms] {
    if {[$pin isInputSignal]} {
      [$twin findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
    } elseif {[$pin isOutputSignal]} {
      [$twin findITerm [[$pin getMTerm] getName]] connect $twin_net
    }
  }
  $clock_pin connect $twin_net
  $twin setLocation [$pin_box xMin] [$pin_box yMin]
  $twin setPlacementStatus PLACED
  incr twins
}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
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
