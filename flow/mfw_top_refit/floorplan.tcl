# ============================================================================
# floorplan.tcl : refit top outline, repairs held to sizes and buffers
# ============================================================================

source [file join [file dirname [info script]] .. mfw_top floorplan.tcl]
source $::env(KEEP_LOGIC_TCL)
