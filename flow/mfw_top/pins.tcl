# ============================================================================
# pins.tcl : top pin edges
# ============================================================================

# Fabric ports face the west band, home-agent ports the east strip beside
# their slice, the bus and interrupt the north end of the band, and test pins
# the south edge in chain order. The refit takes the south share of the
# height, so no west or east pin lies there, and each home-agent port stays
# where its slice stands in both outlines.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set row    0.27
set rows   [expr {round($height / $row)}]
set band   [expr {ceil($::env(TOP_BAND_WIDTH) / 0.432 - 1e-6) * 0.432}]
set low    [expr {ceil($::env(TOP_REFIT_SHARE) * $rows) * $row}]

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_name $port}]
}

proc constrain {names edge from to} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
}

# ----------------------------------------------------------------------------
# West: fabric ports 0 to 3 from north to south, clock and reset between
# ----------------------------------------------------------------------------
# The middle of the kept west edge is also the middle of the refit's.

set middle [expr {($low + $height) / 2}]
constrain clk   left [expr {$middle - 0.5}] [expr {$middle + 0.5}]
constrain rst_n left [expr {$middle - 2.0}] [expr {$middle - 1.0}]

set span [expr {($height - $low - 6.0) / 4}]
for {set port 0} {$port < 4} {incr port} {
  set top [expr {$height - 1.0 - $port * $span - ($port >= 2 ? 4.0 : 0.0)}]
  constrain [port_names fab${port}_*] left [expr {$top - $span}] $top
}

# ----------------------------------------------------------------------------
# East: home-agent ports beside their slice in both outlines
# ----------------------------------------------------------------------------
# Slice s's top edge lies north + s x pitch rows below the die's north edge,
# in the base outline and, with its own pitch, in the refit, whose north edge
# stays where it is. Its pins lie where both spans meet.

set slice_rows [expr {round(double([[[lindex [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}] 0] getMaster] getHeight]) / $dbu / $row)}]
set base_pitch  [expr {$slice_rows + $::env(TOP_CHANNEL_ROWS)}]
set refit_pitch [expr {$::env(TOP_REFIT_SLICE_ROWS) + $::env(TOP_REFIT_CHANNEL_ROWS)}]

for {set slice 0} {$slice < 8} {incr slice} {
  set base_top    [expr {$rows - $::env(TOP_NORTH_ROWS) - $slice * $base_pitch}]
  set refit_top   [expr {$rows - $::env(TOP_NORTH_ROWS) - $slice * $refit_pitch}]
  set top    [expr {min($base_top, $refit_top) * $row - 0.5}]
  set bottom [expr {max($base_top - $slice_rows, $refit_top - $::env(TOP_REFIT_SLICE_ROWS)) * $row + 0.5}]
  constrain [port_names ha${slice}_*] right $bottom $top
}

# ----------------------------------------------------------------------------
# North: bus, interrupt and clock phase above the band
# ----------------------------------------------------------------------------
# axi_aresetn sits over its sampling register (see post_floorplan.tcl).

set reset_pin_x [expr {$band / 2}]
constrain axi_aresetn top [expr {$reset_pin_x - 0.25}] [expr {$reset_pin_x + 0.25}]
constrain [port_names {axi_aw* axi_w* axi_b*}] top 1.0 [expr {$reset_pin_x - 1.0}]
constrain [port_names {axi_arvalid axi_arready axi_araddr* axi_r* irq_violation clk_div_phase}] top [expr {$reset_pin_x + 1.0}] [expr {$band - 1.0}]

# ----------------------------------------------------------------------------
# South: test pins in chain order, under the band
# ----------------------------------------------------------------------------

set test_pins {scan_en test_mode}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set test_pitch [expr {($band - 2.0) / [llength $test_pins]}]
set x 1.0
foreach pin $test_pins {
  constrain $pin bottom $x [expr {$x + $test_pitch}]
  set x [expr {$x + $test_pitch}]
}
