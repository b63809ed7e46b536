# ============================================================================
# clock_tree_post.tcl : base steps, then repeaters on long memory feeds
# ============================================================================

source [file join [file dirname [info script]] .. clock_tree_post.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Memory feed repeaters
# ----------------------------------------------------------------------------
# In the shorter slice the segment memory's nearest register leaf stands
# 66 um away, and three twins hung on one feed net of 135 um, whose far end
# reached 85.6 ps of slew after routing against the 75 ps limit. The twins of
# each feed net over 60 ps here get one repeater, halfway from the net's
# driver to their centre. Their memories are then clocked one buffer later,
# which the repair below allows for.

set feeds [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match memory_clock_buffer_* $name]} continue
  if {[get_property [get_pins $name/A] slew_max] <= 60.0} continue
  dict lappend feeds [[[$inst findITerm A] getNet] getName] $name
}

foreach {net twins} $feeds {
  lassign [[[[$block findNet $net] getFirstOutput] getInst] getLocation] x y
  set twin_x 0
  set twin_y 0
  foreach twin $twins {
    lassign [[$block findInst $twin] getLocation] twin_location_x twin_location_y
    incr twin_x $twin_location_x
    incr twin_y $twin_location_y
  }
  set x [expr {($x + $twin_x / [llength $twins]) / 2.0 / $dbu}]
  set y [expr {($y + $twin_y / [llength $twins]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets $net] \
    -load_pins [lmap twin $twins {get_pins $twin/A}] -location [list $x $y] \
    -buffer_name memory_feed_buffer -net_name memory_feed
  utl::report [format "Memory feed %s: repeater at %.1f %.1f um for %s" $net $x $y $twins]
}

if {[dict size $feeds]} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  estimate_parasitics -placement
}
