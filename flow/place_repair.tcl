# ============================================================================
# place_repair.tcl : setup repair on the legal placement
# ============================================================================

# Repair for slew alone leaves long wires on chains of small buffers, such as
# the poison records that cross the slice to its west pins. Setup is repaired
# once on the placement, with this stage's cells (no SLVT). Hold waits for
# the clock tree.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement

# Case analysis holds test_mode, and this timer gives a held net no slew, so
# the port's long net to the slices was left unrepaired. Its slew is
# repaired with the case analysis lifted, as sign-off times it.
set held [get_ports -quiet test_mode]
if {[llength $held]} {
  unset_case_analysis $held
  repair_design -slew_margin 10
  set_case_analysis 0 $held
  detailed_placement
  estimate_parasitics -placement
}
