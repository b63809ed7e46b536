# ============================================================================
# macro_place.tcl : segment memory and range banks of the slice
# ============================================================================

# The header flows west to east: queues and arbiter, segment memory, the
# range banks with each lane's logic beside its bank, then verdict, poison
# queues and the home-agent register at the east edge.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Memory pins sit on M4 tracks (0.048 apart) when a memory's y is a multiple
# of 0.048, and rows stay whole when it is a multiple of the 0.27 row. Both
# hold on a 2.16 grid. x goes on the 0.054 grid of the sites.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Memories by cell and lane
set segment_memory {}
set bank_memories {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { lappend segment_memory $inst }
    fakeram7_128x64 {
      regexp {\[(\d+)\\?\]} [$inst getName] -> lane
      lappend bank_memories [list $lane $inst]
    }
  }
}
set bank_memories [lmap entry [lsort -integer -index 0 $bank_memories] {lindex $entry 1}]
if {[llength $segment_memory] != 1 || [llength $bank_memories] != 8} {
  utl::error FLW 901 "Slice needs one segment memory and eight banks, found [llength $segment_memory] and [llength $bank_memories]"
}

# ----------------------------------------------------------------------------
# Segment memory
# ----------------------------------------------------------------------------
# Upright beside the queues, mirrored so that its pins face east towards the
# segment check and the banks.

set segment_memory [lindex $segment_memory 0]
lassign [macro_size $segment_memory] segment_width segment_height
set segment_x [snap [expr {$::env(SLICE_SEGMENT_AT) * $width}] 0.054]
set segment_y [snap [expr {($height - $segment_height) / 2}] 2.16]
place_macro -macro_name [$segment_memory getName] -location [list $segment_x $segment_y] \
  -orientation MY -exact

# ----------------------------------------------------------------------------
# Range banks
# ----------------------------------------------------------------------------
# Two rows of four: four columns of two banks, bank 2c below bank 2c + 1 in
# column c. Columns 0 and 2 are mirrored and columns 1 and 3 are not, so each
# pair of columns faces one channel, where the decode and compare logic of
# its four lanes sits beside the banks' pins. The two pairs stand back to back
# with only the row keep-out between them.

lassign [macro_size [lindex $bank_memories 0]] bank_width bank_height
set row_start [expr {$::env(SLICE_BANKS_FROM) * $width}]
set row_end   [expr {$::env(SLICE_BANKS_TO) * $width}]
set back_gap  [expr {2.0 * $::env(MACRO_ROWS_HALO_X)}]
set channel   [expr {($row_end - $row_start - $back_gap) / 2 - 2 * $bank_width}]
if {$channel < 2.0 * $::env(MACRO_ROWS_HALO_X)} {
  utl::error FLW 902 [format "Bank block of %.1f um leaves no channel beside the banks" [expr {$row_end - $row_start}]]
}
utl::report [format "Bank channels %.3f um wide" $channel]

set bottom_y [snap [expr {($height - 2 * $bank_height) / 2}] 2.16]
set top_y    [expr {$bottom_y + $bank_height}]
set column_x [list $row_start \
                   [expr {$row_start + $bank_width + $channel}] \
                   [expr {$row_start + 2 * $bank_width + $channel + $back_gap}] \
                   [expr {$row_start + 3 * $bank_width + 2 * $channel + $back_gap}]]

foreach {lower upper} $bank_memories x $column_x orientation {MY R0 MY R0} {
  set x [snap $x 0.054]
  place_macro -macro_name [$lower getName] -location [list $x $bottom_y] -orientation $orientation -exact
  place_macro -macro_name [$upper getName] -location [list $x $top_y] -orientation $orientation -exact
}
