# ============================================================================
# pins.tcl : pins where the base outline has them
# ============================================================================

# West, north and east pins take the base DEF's shapes, moved down by the
# height of the removed south strip, so that they keep their place against
# the north and west edges. South pins keep their shapes as they are, and
# with them their order. Every pin is placed FIRM, which the pin placer that
# follows leaves alone.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set base_def $::env(REFIT_BASE_DEF)

# ----------------------------------------------------------------------------
# Base outline and pins
# ----------------------------------------------------------------------------

set base_pins [dict create]
set base_height ""
set in_pins 0
set record ""
set handle [open $base_def]
while {[gets $handle line] >= 0} {
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> base_width base_height]} continue
  if {[regexp {^PINS \d+} $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} continue
  if {[string match "END PINS*" $line]} break
  append record " " [string trim $line]
  if {![string match "*;" $record]} continue

  if {[regexp {^\s*- (\S+) } $record -> name] && ![regexp {\+ SPECIAL|USE (POWER|GROUND)} $record]} {
    set shape {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)}
    set place {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)}
    if {![regexp $shape $record -> layer x1 y1 x2 y2] || ![regexp $place $record -> x y orient]} {
      utl::error FLW 943 "Pin $name of $base_def has no single placed shape"
    }
    if {$orient ne "N"} {
      utl::error FLW 944 "Pin $name of $base_def is placed $orient, only N is read"
    }
    dict set base_pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  set record ""
}
close $handle
if {$base_height eq "" || [dict size $base_pins] == 0} {
  utl::error FLW 945 "No outline or no signal pins read from $base_def"
}

if {[$die xMin] != 0 || [$die yMin] != 0 || [$die dx] != $base_width} {
  utl::error FLW 946 "The refit die must start at the origin and keep the base width $base_width"
}
set strip [expr {$base_height - [$die dy]}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set counts [dict create west 0 north 0 east 0 south 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $base_pins $name]} {
    utl::error FLW 947 "Pin $name is not in $base_def"
  }
  lassign [dict get $base_pins $name] layer x1 y1 x2 y2
  dict unset base_pins $name

  if {$y1 <= 0} {
    set edge south
  } else {
    if {$x1 <= 0} {
      set edge west
    } elseif {$x2 >= $base_width} {
      set edge east
    } elseif {$y2 >= $base_height} {
      set edge north
    } else {
      utl::error FLW 950 "Pin $name of $base_def lies on no edge"
    }
    incr y1 -$strip
    incr y2 -$strip
    if {$y1 <= 0} {
      utl::error FLW 948 "Pin $name on the $edge edge lies in the removed strip"
    }
  }
  dict incr counts $edge

  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}
if {[dict size $base_pins]} {
  utl::error FLW 949 "Pins of $base_def missing here: [lrange [dict keys $base_pins] 0 9]"
}

utl::report [format "Pins from the base outline, %.3f um strip removed: %s" \
  [expr {double($strip) / $dbu}] $counts]

# ----------------------------------------------------------------------------
# South pins clear of the grid
# ----------------------------------------------------------------------------
# The rows keep the base's orientation (see tracks.tcl), so the straps that
# end short of the north edge are those that did in the base. At the south
# edge the other net's straps now reach the edge, where the base's ended
# short of its test pins. South pins keep only their order, so a pin within
# two pitches of a strap of its own layer moves along the edge by whole
# pitches to the nearer side, two pitches clear of it. The base's pin placer
# left no pin closer to a strap than that.

set straps [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box yMin] > 0} continue
      dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box xMax]]
    }
  }
}

set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] > 0} continue
  lappend south [list [$box xMin] $bterm]
}
set order [lmap pin [lsort -integer -index 0 $south] {[lindex $pin 1] getName}]

foreach pin $south {
  set bterm [lindex $pin 1]
  set bpin  [lindex [$bterm getBPins] 0]
  set box   [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set pitch [$layer getPitch]
  set space [expr {2 * $pitch}]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set shift 0
  foreach strap [expr {[dict exists $straps [$layer getName]] ? [dict get $straps [$layer getName]] : {}}] {
    lassign $strap left right
    if {$x2 + $space <= $left || $x1 - $space >= $right} continue
    set west [expr {-int(ceil(double($x2 + $space - $left) / $pitch)) * $pitch}]
    set east [expr {int(ceil(double($right + $space - $x1) / $pitch)) * $pitch}]
    set shift [expr {-$west < $east ? $west : $east}]
    break
  }
  if {$shift == 0} continue
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2
  $bpin setPlacementStatus FIRM
  utl::report [format "South pin %s moved %.3f um off a strap" [$bterm getName] [expr {double($shift) / $dbu}]]
}

set south [lmap bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$bterm getSigType] in {POWER GROUND} || [$box yMin] > 0} continue
  list [$box xMin] [$bterm getName]
}]
if {[lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}] ne $order} {
  utl::error FLW 953 "Moving south pins off the straps changed their order"
}
