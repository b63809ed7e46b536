# ============================================================================
# pins.tcl : top pin edges of the two-column trial
# ============================================================================

# Fabric ports stay on the west edge and home-agent ports on the east edge.
# A west slice's home-agent wires leave by the channel north of its row, so
# its port faces that channel, and an east slice's port faces the slice.
# The bus and test pins lie over and under the spine.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set height [expr {double([$die dy]) / $dbu}]
set row    0.27
set rows   [expr {round($height / $row)}]
set low    [expr {ceil(0.06 * $rows) * $row}]

set master [lindex [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getMaster
}] 0]
set slice_width  [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]
set spine_west   [expr {$::env(TRIAL_WEST_STRIP_WIDTH) + $slice_width}]
set spine_east   [expr {$spine_west + $::env(TRIAL_SPINE_WIDTH)}]

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_name $port}]
}

proc constrain {names edge from to} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
}

# ----------------------------------------------------------------------------
# West: fabric ports 0 to 3 from north to south, clock and reset between
# ----------------------------------------------------------------------------

set middle [expr {($low + $height) / 2}]
constrain clk   left [expr {$middle - 0.5}] [expr {$middle + 0.5}]
constrain rst_n left [expr {$middle - 2.0}] [expr {$middle - 1.0}]

set span [expr {($height - $low - 6.0) / 4}]
for {set port 0} {$port < 4} {incr port} {
  set top [expr {$height - 1.0 - $port * $span - ($port >= 2 ? 4.0 : 0.0)}]
  constrain [port_names fab${port}_*] left [expr {$top - $span}] $top
}

# ----------------------------------------------------------------------------
# East: home-agent ports by slice row
# ----------------------------------------------------------------------------

set pitch [expr {$slice_height + $::env(TRIAL_CHANNEL_ROWS) * $row}]
set north [expr {$height - $::env(TRIAL_NORTH_ROWS) * $row}]
for {set slice 0} {$slice < 8} {incr slice} {
  set row_top    [expr {$north - ($slice / 2) * $pitch}]
  set row_bottom [expr {$row_top - $slice_height}]
  set above      [expr {$slice < 2 ? $::env(TRIAL_NORTH_ROWS) * $row : $::env(TRIAL_CHANNEL_ROWS) * $row}]
  if {$slice % 2} {
    constrain [port_names ha${slice}_*] right [expr {$row_bottom + 0.5}] [expr {$row_top - 3.5}]
  } else {
    constrain [port_names ha${slice}_*] right [expr {$row_top - 3.0}] [expr {$row_top + $above - 0.5}]
  }
}

# ----------------------------------------------------------------------------
# North: bus, interrupt and clock phase over the spine
# ----------------------------------------------------------------------------
# axi_aresetn sits over its sampling register (see post_floorplan.tcl).

set reset_pin_x [expr {($spine_west + $spine_east) / 2}]
constrain axi_aresetn top [expr {$reset_pin_x - 0.25}] [expr {$reset_pin_x + 0.25}]
constrain [port_names {axi_aw* axi_w* axi_b*}] top [expr {$spine_west + 1.0}] [expr {$reset_pin_x - 1.0}]
constrain [port_names {axi_arvalid axi_arready axi_araddr* axi_r* irq_violation clk_div_phase}] top \
  [expr {$reset_pin_x + 1.0}] [expr {$spine_east - 1.0}]

# ----------------------------------------------------------------------------
# South: test pins in chain order, under the spine
# ----------------------------------------------------------------------------

set test_pins {scan_en test_mode}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set test_pitch [expr {($spine_east - $spine_west - 2.0) / [llength $test_pins]}]
set x [expr {$spine_west + 1.0}]
foreach pin $test_pins {
  constrain $pin bottom $x [expr {$x + $test_pitch}]
  set x [expr {$x + $test_pitch}]
}
