# ============================================================================
# write_views.tcl : abstract LEF and one corner's timing view
# ============================================================================

# One corner is loaded per session. With several loaded, every view takes the
# slow corner's clock-to-output and hides hold misses at the parent.

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set corner   $::env(VIEW_CORNER)
set process  [dict get {slow SS typical TT fast FF} $corner]

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
foreach pattern [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}] {
  read_liberty [string map [list CORNER $corner] $pattern]
}

# ----------------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------------

# A routed level is read with its extracted parasitics and its built tree,
# so that each clock pin's arcs and latency are the layout's own. A placed
# level is estimated with ideal clocks.
read_db $::env(ODB_FILE)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(LEVEL_DIR)/parasitics.tcl
  estimate_parasitics -placement
}

# The parent's tree supplies the latency up to the clock pin.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_${corner} $::env(VIEW_DIR)/${design}_${corner}.lib

if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${design}.lef
}
