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
# share. Only buffers that clock registers themselves count as leaves, since
# a buffer that feeds clock gates sits a level or two higher in the tree, and
# an inverter's twin would clock the memory on the other edge.
# The leaf nearest the memory's clock pin gets a strong twin beside the pin,
# fed from the same net, so that the memory is clocked at the registers'
# latency. The pin loads about 23 fF, which a twin of the leaf's own small
# size drove at a slew of 195 ps.

proc register_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output [lindex [lmap pin [$inst getITerms] {
      if {![$pin isOutputSignal]} continue
      set pin
    }] 0]
    set clocks_registers 0
    foreach load [[$output getNet] getITerms] {
      if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        set clocks_registers 1
        break
      }
    }
    if {$clocks_registers && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend leaves $inst
    }
    lappend leaves {*}[register_leaves [$output getNet]]
  }
  return $leaves
}

# A twin loads the net above its leaf with its own input and up to 50 um of
# wire. Where that net is driven by a small buffer, the buffer is swapped for
# the twin's cell: with a BUFx2 there the memories saw 220 ps of slew and were
# clocked 190 ps late. Each such net feeds four twins at most.
proc feed_net {leaf} {
  foreach pin [$leaf getITerms] {
    if {[$pin isInputSignal]} {
      return [$pin getNet]
    }
  }
}

set twin_master [$db findMaster BUFx12f_ASAP7_75t_R]
set feeds [dict create]
set twins 0

# The segment memory sorts first, so that it gets the nearest leaf, since
# its paths in and out are the tightest of the slice.
foreach name [lsort -decreasing [dict keys $::memory_clocks]] {
  set net_name [dict get $::memory_clocks $name]
  set memory [$block findInst $name]
  set clock_pin [$memory findITerm clk]
  set pin_box [$clock_pin getBBox]
  set best ""
  foreach leaf [register_leaves [$block findNet $net_name]] {
    set feed [[feed_net $leaf] getName]
    if {[dict exists $feeds $feed] && [dict get $feeds $feed] >= 4} continue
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
  set feed [feed_net $best]
  dict incr feeds [$feed getName]
  set driver [$feed getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUFx[2-8]f?_} [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] swapMaster $twin_master
  }

  set twin [odb::dbInst_create $block $twin_master "memory_clock_buffer_$twins"]
  set twin_net [odb::dbNet_create $block "memory_clock_$twins"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $feed
  [$twin findITerm Y] connect $twin_net
  $clock_pin connect $twin_net
  $twin setLocation [$pin_box xMin] [$pin_box yMin]
  $twin setPlacementStatus PLACED
  utl::report "Memory $name clocked beside leaf [$best getName], [expr {$best_distance / 1000.0}] um away"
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
