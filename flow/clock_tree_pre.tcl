# ============================================================================
# clock_tree_pre.tcl : memory clock pins off the tree builder's nets
# ============================================================================

# The tree builder puts the memories on a macro tree of their own, which
# clocks them well ahead of the registers that they talk to and costs hold
# buffers on every memory input. Their clock pins are taken off before the
# tree is built and hung on the register tree afterwards. The net that each
# memory was on is noted, to find its tree again.

set ::memory_clocks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  dict set ::memory_clocks [$inst getName] [$net getName]
  $clock_pin disconnect
}
utl::report "Memory clock pins: [dict size $::memory_clocks] taken off the tree"
