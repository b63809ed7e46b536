# ============================================================================
# congestion.tcl : global route and cut usage of the trial
# ============================================================================

read_db $::env(ODB_FILE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Same layers and adjustment as the base top's routing stage, without timing.

set adjustment 0.25
set_global_routing_layer_adjustment M2-M7 $adjustment
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -critical_nets_percentage 0 -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/congestion.rpt
write_db $::env(GRT_FILE)

# ----------------------------------------------------------------------------
# Columns, spine and passages from the slices
# ----------------------------------------------------------------------------

set west_boxes {}
set east_boxes {}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMax] < $middle_x} {
    lappend west_boxes $entry
  } else {
    lappend east_boxes $entry
  }
}
if {[llength $west_boxes] != 4 || [llength $east_boxes] != 4} {
  utl::error FLW 951 "Expected four slices in each column"
}
set spine_west [lindex $west_boxes 0 2]
set spine_east [lindex $east_boxes 0 0]

# Passages over a column from north to south: the north margin, the
# channels, the south margin.
proc passages {boxes} {
  set die [[ord::get_db_block] getDieArea]
  set boxes [lsort -integer -decreasing -index 1 $boxes]
  set edges [list [$die yMax]]
  foreach box $boxes {
    lappend edges [lindex $box 3] [lindex $box 1]
  }
  lappend edges [$die yMin]
  set result {}
  foreach {high low} $edges {
    lappend result [list $low $high]
  }
  return $result
}

# Gcell boundary nearest a coordinate
proc grid_line {positions value} {
  set best [lindex $positions 0]
  foreach position $positions {
    if {abs($position - $value) < abs($best - $value)} {
      set best $position
    }
  }
  return $best
}

set grid     [$block getGCellGrid]
set grid_x   [$grid getGridX]
set grid_y   [$grid getGridY]
set gcell_um [expr {double([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]

# ----------------------------------------------------------------------------
# Tracks free of supply wires
# ----------------------------------------------------------------------------
# A track counts where its centre line clears every supply shape on the
# layer that spans the cut by half a wire width and one spacing.

proc supply_boxes {layer_name} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        if {[[$wire getTechLayer] getName] ne $layer_name} continue
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}

# Direction v counts vertical tracks across the line y = cut, direction h
# horizontal tracks across the line x = cut.
proc free_tracks {layer_name direction from to cut} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set positions [expr {$direction eq "v" ? [$grid getGridX] : [$grid getGridY]}]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blocked {}
  foreach box [supply_boxes $layer_name] {
    lassign $box x0 y0 x1 y1
    if {$direction eq "v" && $y0 <= $cut && $y1 >= $cut} {
      lappend blocked [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
    } elseif {$direction eq "h" && $x0 <= $cut && $x1 >= $cut} {
      lappend blocked [list [expr {$y0 - $clearance}] [expr {$y1 + $clearance}]]
    }
  }
  set total 0
  set free 0
  foreach position $positions {
    if {$position < $from || $position >= $to} continue
    incr total
    set clear 1
    foreach span $blocked {
      if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  return [list $total $free]
}

# ----------------------------------------------------------------------------
# Guides across the cuts
# ----------------------------------------------------------------------------
# A net uses a track of a layer at a cut where one of its guides on that
# layer spans the cut line, which lies on a gcell boundary.

set vertical_layers   {M3 M5 M7}
set horizontal_layers {M2 M4 M6}

proc cut_use {direction cut from to layers} {
  set use [dict create]
  set nets [dict create]
  foreach layer $layers {
    dict set use $layer 0
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set crossed {}
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {[lsearch $layers $layer] < 0 || [lsearch $crossed $layer] >= 0} continue
      set box [$guide getBox]
      if {$direction eq "v"} {
        set spans [expr {[$box yMin] < $cut && [$box yMax] > $cut}]
        set inside [expr {[$box xMax] > $from && [$box xMin] < $to}]
      } else {
        set spans [expr {[$box xMin] < $cut && [$box xMax] > $cut}]
        set inside [expr {[$box yMax] > $from && [$box yMin] < $to}]
      }
      if {$spans && $inside} {
        lappend crossed $layer
        dict incr use $layer
      }
    }
    if {[llength $crossed]} {
      dict set nets [$net getName] 1
    }
  }
  return [list $use [dict size $nets]]
}

set report [open $report_dir/cuts.txt w]
puts $report [format "gcell %.3f um, layer adjustment %.2f" $gcell_um $adjustment]
puts $report ""
puts $report [format "%-28s %-5s %7s %7s %7s %7s %8s" cut layer tracks free used use% "nets"]

proc report_cut {report name direction cut from to layers} {
  lassign [cut_use $direction $cut $from $to $layers] use nets
  set sum_free 0
  set sum_used 0
  set sum_total 0
  foreach layer $layers {
    lassign [free_tracks $layer $direction $from $to $cut] total free
    set used [dict get $use $layer]
    incr sum_total $total
    incr sum_free $free
    incr sum_used $used
    puts $report [format "%-28s %-5s %7d %7d %7d %6.1f%%" $name $layer $total $free $used \
      [expr {100.0 * $used / max($free, 1)}]]
  }
  puts $report [format "%-28s %-5s %7d %7d %7d %6.1f%% %8d" $name all $sum_total $sum_free $sum_used \
    [expr {100.0 * $sum_used / max($sum_free, 1)}] $nets]
  puts $report ""
}

# Spine's middle cut, and the same line over the whole die width
set middle_y [grid_line $grid_y [expr {([$die yMin] + [$die yMax]) / 2}]]
set cut_name [format "spine at y %.2f" [expr {double($middle_y) / $dbu}]]
report_cut $report $cut_name v $middle_y $spine_west $spine_east $vertical_layers
report_cut $report [format "die width at y %.2f" [expr {double($middle_y) / $dbu}]] v $middle_y \
  [$die xMin] [$die xMax] $vertical_layers

# Passages of each column, cut at the column's middle
foreach {column boxes} [list west $west_boxes east $east_boxes] {
  set column_x [grid_line $grid_x [expr {([lindex $boxes 0 0] + [lindex $boxes 0 2]) / 2}]]
  set index 0
  foreach passage [passages $boxes] {
    lassign $passage low high
    set name [format "%s passage %d (%.2f um)" $column $index [expr {double($high - $low) / $dbu}]]
    report_cut $report $name h $column_x $low $high $horizontal_layers
    incr index
  }
}
close $report
puts [exec cat $report_dir/cuts.txt]

# ----------------------------------------------------------------------------
# Overflow by region
# ----------------------------------------------------------------------------
# Gcells of the congestion report, over the adjusted capacity, summed by the
# region that holds their centre and by direction.

set regions [list \
  [list "west strip"  [$die xMin] [lindex $west_boxes 0 0]] \
  [list "west column" [lindex $west_boxes 0 0] $spine_west] \
  [list "spine"       $spine_west $spine_east] \
  [list "east column" $spine_east [lindex $east_boxes 0 2]] \
  [list "east strip"  [lindex $east_boxes 0 2] [$die xMax]]]
set overflow [dict create]

set congestion [open $report_dir/congestion.rpt]
set direction ""
set excess 0
set entries 0
set placed 0
while {[gets $congestion line] >= 0} {
  if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
    incr entries
    continue
  }
  if {[regexp {congestion:(\d+)} $line -> excess]} continue
  if {[regexp {bbox = \(([-0-9.]+), [-0-9.]+\) - \(([-0-9.]+), [-0-9.]+\)} $line -> x0 x1]} {
    set x [expr {($x0 + $x1) / 2 * $dbu}]
    incr placed
    foreach region $regions {
      lassign $region name from to
      if {$x >= $from && $x < $to} {
        dict incr overflow "$name,$direction,gcells"
        dict incr overflow "$name,$direction,tracks" $excess
        break
      }
    }
  }
}
close $congestion
if {$placed != $entries} {
  utl::error FLW 952 "Read $placed gcell boxes for $entries entries of the congestion report"
}

set report [open $report_dir/overflow_regions.txt w]
puts $report [format "%-12s %-11s %8s %8s" region direction gcells tracks]
foreach region $regions {
  set name [lindex $region 0]
  foreach direction {Horizontal Vertical} {
    set gcells [expr {[dict exists $overflow "$name,$direction,gcells"] ? [dict get $overflow "$name,$direction,gcells"] : 0}]
    set tracks [expr {[dict exists $overflow "$name,$direction,tracks"] ? [dict get $overflow "$name,$direction,tracks"] : 0}]
    puts $report [format "%-12s %-11s %8d %8d" $name $direction $gcells $tracks]
  }
}
close $report
puts [exec cat $report_dir/overflow_regions.txt]
