# ============================================================================
# slice_home_timing.tcl : the slice alone, setup slack at each home-agent output
# ============================================================================

# One session at the slow corner in the func mode, on sign-off's extraction
# of the slice and the constraints that sign-off reads (SDC_FILES, in
# order). It lists the setup slack at every home-agent output port, which
# flat timing of the same port in each slice copy is compared with
# (scripts/home_budget.py).

set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

read_verilog $::env(SLICE_NETLIST)
link_design mfw_slice
read_spef $::env(SLICE_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set ports [get_ports -filter "direction == output" ha*]
if {![llength $ports]} {
  error "no home-agent output port"
}
set paths [find_timing_paths -path_delay max -to $ports -group_path_count [llength $ports] \
           -endpoint_path_count 1 -sort_by_slack]
set table [open $::env(HOME_ALONE_FILE) w]
puts $table [format "%-16s %8s" port slack]
foreach path $paths {
  puts $table [format "%-16s %8.1f" [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}
puts $table [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $table [format "home-agent outputs %d, paths %d" [llength $ports] [llength $paths]]
close $table
puts [exec cat $::env(HOME_ALONE_FILE)]
