# ============================================================================
# handoff_sdc.tcl : hand-off constraints with resolved port references
# ============================================================================

# The project's constraints take each port budget's reference register from
# the mean clock arrival of the layout that is loaded, through a procedure of
# the sign-off installation. A parent's timer has neither, so this session
# loads one database at one corner, as sign-off times it, and writes the
# constraints again with each such reference named. The result sources no
# file and calls no procedure of its own.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(HANDOFF_CORNER)
set process  [dict get {slow SS typical TT fast FF} $corner]

# ----------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ----------------------------------------------------------------------------
# Cells first, since the first library read sets the time unit (ps).

foreach vt {R L SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $::env(SLICE_LIB)

read_verilog $::env(TOP_NETLIST)
link_design mfw_top
read_spef $::env(TOP_SPEF)

# ----------------------------------------------------------------------------
# Load check of a written file
# ----------------------------------------------------------------------------
# A second session reads the written constraints alone, with no procedure of
# the installation defined, and times the database with them.

if {[info exists ::env(CHECK_SDC)]} {
  set check_file [open $::env(CHECK_SDC)]
  set check_text [read $check_file]
  close $check_file
  if {[regexp -line {^\s*source\s} $check_text]} {
    error "$::env(CHECK_SDC) sources another file"
  }
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  puts "loaded $::env(CHECK_SDC)"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  exit
}

# ----------------------------------------------------------------------------
# Project constraints, read as sign-off reads them
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Rewrite
# ----------------------------------------------------------------------------
# Every line that sets a reference from the mean arrival is replaced by the
# clock and pin it gave here. Any other use of the installation's procedures
# stops the rewrite.

set source_file [open $::env(SDC_FILE)]
set lines [split [read $source_file] \n]
close $source_file

set output_lines [list \
  "# ============================================================================" \
  "# [file tail $::env(OUTPUT_SDC)] : hand-off constraints, $::env(HANDOFF_DATABASE) database, $corner corner" \
  "# Written by flow/handoff_sdc.tcl from [file tail $::env(SDC_FILE)] and this database's netlist and parasitics." \
  "# ============================================================================"]
set resolved 0
set banner 1
foreach line $lines {
  if {$banner && [string match "#*" $line]} {
    continue
  }
  set banner 0
  if {[regexp {^source .*/sdc\.tcl$} $line]} {
    continue
  }
  if {[regexp {^set (\w+) +\[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    set value [set ::$name]
    set at [lsearch -exact $value -reference_pin]
    if {$at < 0} {
      error "$name: no reference register for $clock, so the clocks are not propagated"
    }
    set pin [get_full_name [lindex $value $at+1]]
    lappend output_lines "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    puts "$name: -clock $clock -reference_pin $pin"
    incr resolved
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|::clock_arrival} $line]} {
    error "cannot resolve: $line"
  }
  lappend output_lines $line
}
if {!$resolved} {
  error "no mean-arrival reference in $::env(SDC_FILE)"
}

set output_file [open $::env(OUTPUT_SDC) w]
puts $output_file [join $output_lines \n]
close $output_file
puts "wrote $::env(OUTPUT_SDC) with $resolved references"
