# ============================================================================
# port_buffers.tcl : port buffers, home-agent ones held in the east strip
# ============================================================================

# Placement pulls the slices' loads towards each slice's middle, so without
# a fence it puts band logic into the east strip as well. The home-agent
# port buffers get the strip to themselves. The buffers are kept through the
# placer's buffer removal and freed again after global placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The flow applies its list of barred cells only after this hook.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set strip_west [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_west [[$inst getBBox] xMax]
    break
  }
}

set region [odb::dbRegion_create $block strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $strip_west [$die yMin] [$die xMax] [$die yMax]
set group [odb::dbGroup_create $region strip]

# A port buffer is the only cell on its port's net.
set ::port_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] isBlock]} continue
  $inst setDoNotTouch 1
  lappend ::port_buffers $inst
  if {[string match ha* [$port getName]]} {
    $group addInst $inst
  }
}
utl::report "Port buffers: [llength $::port_buffers], [llength [$group getInsts]] of them in the east strip"
