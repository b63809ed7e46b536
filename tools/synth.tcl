# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# gatesyn tools/synth.tcl TOP OUT_DIR SDC [-blackbox MODULE ..] [-liberty FILE ..] RTL_FILES..

set top     [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc     [lindex $argv 2]
set blackboxes {}
set block_views {}
set sources {}
set words [lrange $argv 3 end]
for {set i 0} {$i < [llength $words]} {incr i} {
  if {[lindex $words $i] eq "-blackbox"} {
    lappend blackboxes [lindex $words [incr i]]
  } elseif {[lindex $words $i] eq "-liberty"} {
    lappend block_views [lindex $words [incr i]]
  } else {
    lappend sources [lindex $words $i]
  }
}
file mkdir $out_dir

# Threads as the make flow sets them
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner, LVT and RVT. SLVT is left to timing repair in layout. The
# memories come last because the first library sets the time unit (ps).

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

foreach vt {R L} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Timing views of hardened blocks, which stay black boxes
foreach view $block_views {
  read_liberty $view
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# Registers are DFFHQN flops, each of which has an SDFH scan twin of the same
# polarity. DFFHQx4 has none, so it is barred with the falling-edge, set and
# clear flops, the latches and the scan flops. The small xp cells are barred
# as in the platform to ease pin access.

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* SDF* DHL* DLL* ICG*}
unset_dont_use {ICGx2_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------
# Registers keep their names, are never joined or dropped for being equal or
# constant, and store the value of the source, so that sign-off's register
# checks and the equivalence check pair them one to one.

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables of 4 bits and more become clock gates of at most 32 registers each.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4 -max_bits 32

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/synth.v
write_hints $out_dir/synth_hints

report_results                > $out_dir/synth_results.txt
report_cell_usage             > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20  > $out_dir/synth_paths.txt

# Cell counts by kind
set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 inverters 0 macros 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[string match DFF* $master]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  }
}
set report [open $out_dir/synth_counts.txt w]
dict for {kind number} $counts {
  puts $report [format "%-12s %8d" $kind $number]
}
close $report
puts [join [lmap {kind number} $counts {format "%s %d" $kind $number}] ", "]
