# ============================================================================
# refit_netlist.tcl : base level's final netlist without buffers
# ============================================================================

# The refit starts from the logic that the base level was signed off with:
# its scan chains, clock gates and the restructuring of its repairs stay.
# Buffers, the clock tree and the physical cells go, since the new outline
# places and buffers again.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {R L SL} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

read_db $::env(BASE_ODB)
remove_buffers

# Taps, fill and decaps
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

write_verilog $::env(NETLIST_FILE)

set cells 0
set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr blocks
  } else {
    incr cells
  }
}
utl::report "Refit netlist: $cells cells and $blocks macros, $removed physical cells left out"
