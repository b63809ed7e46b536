# ============================================================================
# floorplan.tcl : refit slice outline, repairs held to sizes and buffers
# ============================================================================

source [file join [file dirname [info script]] .. mfw_slice floorplan.tcl]
source $::env(KEEP_LOGIC_TCL)
