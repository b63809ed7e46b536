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
# One row of eight along the north edge, in four facing pairs: bank 2p is
# mirrored with its pins east and bank 2p + 1 faces it with its pins west, so
# each pair shares a channel where its two lanes' raw registers sit beside the
# pins. The pairs stand back to back with only the row keep-out between them.
# The band south of the row stays free of memories, so that M2 and M4 run
# east to west over the whole slice beside M6. The refit takes its strip from
# the south edge and leaves the row in place.

lassign [macro_size [lindex $bank_memories 0]] bank_width bank_height
set row_start [expr {$::env(SLICE_BANKS_FROM) * $width}]
set row_end   [expr {$::env(SLICE_BANKS_TO) * $width}]
set back_gap  [expr {2.0 * $::env(MACRO_ROWS_HALO_X)}]
set channel   [expr {($row_end - $row_start - 3 * $back_gap) / 4 - 2 * $bank_width}]
if {$channel < 4.0 * $::env(MACRO_ROWS_HALO_X)} {
  utl::error FLW 902 [format "Bank row of %.1f um leaves no channel between facing banks" [expr {$row_end - $row_start}]]
}
utl::report [format "Bank channels %.3f um wide" $channel]

set row_y [expr {floor(($height - $bank_height) / 2.16) * 2.16}]
set pair_width [expr {2 * $bank_width + $channel + $back_gap}]

set index 0
foreach bank $bank_memories {
  set pair [expr {$index / 2}]
  set x [expr {$row_start + $pair * $pair_width}]
  if {$index % 2 == 0} {
    set orientation MY
  } else {
    set x [expr {$x + $bank_width + $channel}]
    set orientation R0
  }
  set x [snap $x 0.054]
  place_macro -macro_name [$bank getName] -location [list $x $row_y] -orientation $orientation -exact
  incr index
}
