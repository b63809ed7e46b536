# ============================================================================
# clock_trunks.tcl : long clock trunks at double width
# ============================================================================

# The routed refit top read 82.2 ps of slew at the far end of the clock
# root's net against the 75 ps limit, on 218 um of wire to two trunk buffers
# about 80 um either side of the root, where the placement estimate had read
# under 55 ps. Its driver is already the largest buffer. Clock nets whose
# pins span more than 100 um are routed at twice the width and spacing, which
# halves their resistance.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

create_ndr -name clock_trunk -width *2 -spacing *2

set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= 100 * $dbu} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend trunks [$net getName]
}
utl::report "Clock trunks at double width: [llength $trunks] ([join $trunks {, }])"
