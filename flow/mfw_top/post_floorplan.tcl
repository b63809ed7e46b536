# ============================================================================
# post_floorplan.tcl : scan flops and placement regions
# ============================================================================

source [file join [file dirname [info script]] .. scan_swap.tcl]

# The swap makes new instances, which drop the exceptions that name the old
# ones, so the constraints are read again.
read_sdc $::env(LEVEL_SDC_FILE)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set band   [expr {ceil($::env(TOP_BAND_WIDTH) / 0.432 - 1e-6) * 0.432}]

# Places the registers of the given patterns inside a box, and lets other
# cells in too.
proc place_in_region {name box patterns} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  utl::report [format "Region %s: %d registers in %.1f %.1f %.1f %.1f" $name $count {*}$box]
  return $count
}

# ----------------------------------------------------------------------------
# Bus end of the band
# ----------------------------------------------------------------------------
# The register file and the log's bus side stand under the AXI4-Lite pins at
# the north end of the band.

place_in_region control [list 0 [expr {$height - $::env(TOP_CONTROL_HEIGHT)}] $band $height] \
  {u_regfile.* u_vlog.*}

# ----------------------------------------------------------------------------
# AXI reset synchronizer
# ----------------------------------------------------------------------------
# Both stages stand right under the axi_aresetn pin (see pins.tcl), so that
# the first stage has a short wire from the pin and a short one to the
# second.

set reset_pin_x [expr {$band / 2}]
set sampled [place_in_region axi_reset_synchronizer \
  [list [expr {$reset_pin_x - 1.728}] [expr {$height - 2.7}] [expr {$reset_pin_x + 1.728}] $height] \
  {u_clk_rst.axi_pin_sync_q* u_clk_rst.axi_pin_q*}]
if {$sampled != 2} {
  utl::error FLW 934 "Found $sampled stages of the axi_aresetn synchronizer, expected two"
}
