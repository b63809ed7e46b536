# ============================================================================
# clock_tree_pre.tcl : placement regions released before the tree
# ============================================================================

# The legalizer keeps every cell outside a group off a region's rows, so the
# tree's and the repair's buffers for the register file and the log piled up
# along the control region's south edge, where detailed routing left 9,800
# violations. The regions have done their work once the cells are placed.

set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  incr released
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::report "Placement regions released: $released"
