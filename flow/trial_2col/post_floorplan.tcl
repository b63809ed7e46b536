# ============================================================================
# post_floorplan.tcl : scan flops and spine regions of the trial
# ============================================================================

source [file join [file dirname [info script]] .. scan_swap.tcl]

# The swap makes new instances, which drop the exceptions that name the old
# ones, so the constraints are read again.
read_sdc $::env(LEVEL_SDC_FILE)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set master [lindex [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getMaster
}] 0]
set spine_west [expr {$::env(TRIAL_WEST_STRIP_WIDTH) + double([$master getWidth]) / $dbu}]
set spine_east [expr {$spine_west + $::env(TRIAL_SPINE_WIDTH)}]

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
# Bus end of the spine
# ----------------------------------------------------------------------------

place_in_region control [list $spine_west [expr {$height - $::env(TRIAL_CONTROL_HEIGHT)}] $spine_east $height] \
  {u_regfile.* u_vlog.*}

# ----------------------------------------------------------------------------
# AXI reset synchronizer under its pin
# ----------------------------------------------------------------------------

set reset_pin_x [expr {($spine_west + $spine_east) / 2}]
set sampled [place_in_region axi_reset_synchronizer \
  [list [expr {$reset_pin_x - 1.728}] [expr {$height - 2.7}] [expr {$reset_pin_x + 1.728}] $height] \
  {u_clk_rst.axi_pin_sync_q* u_clk_rst.axi_pin_q*}]
if {$sampled != 2} {
  utl::error FLW 945 "Found $sampled stages of the axi_aresetn synchronizer, expected two"
}
