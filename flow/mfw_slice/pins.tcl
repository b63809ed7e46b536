# ============================================================================
# pins.tcl : slice pin edges
# ============================================================================

# Inputs from the crossbar, table bus, credit and test pins face the top's
# west band, and the home-agent pins face the east strip. The south 6% of the
# west and east edges stays free of pins, since the refit outline takes that
# strip.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set low    [expr {0.06 * $height}]

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_name $port}]
}

set west_pins  [port_names {rst_n cfg_enable in_* psn_* tbl_* slice_* scan_en test_mode scan_in* scan_out*}]
set east_pins  [port_names {ha_*}]

set_io_pin_constraint -pin_names $west_pins  -region [format "left:%.3f-%.3f" $low $height]
# The bank row stands along the north edge up to the east edge's column of
# logic, so the home-agent pins stay south of it.
set bank_bottom $height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set bank_bottom [expr {min($bank_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
set_io_pin_constraint -pin_names $east_pins  -region [format "right:%.3f-%.3f" $low $bank_bottom]

# The clock enters at the middle of the west edge.
set middle [expr {($low + $height) / 2}]
set_io_pin_constraint -pin_names clk -region [format "left:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
