# ============================================================================
# port_buffers.tcl : port buffers, home-agent ones in the east strip
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

# The flow applies its list of barred cells only after this hook.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set strip_west [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_west [expr {max($strip_west, [[$inst getBBox] xMax])}]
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
