# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

# A netlist whose chains are already stitched (the refit's) keeps them.
if {[info exists ::env(SCAN_STITCHED)] && $::env(SCAN_STITCHED)} {
  return
}

# The scan flops are split into SCAN_CHAINS bands of equal count from west to
# east. Each chain runs from its band's south end to its north end in strips
# 2.7 um tall, turning at each strip, and enters on scan_in[k] and leaves
# through a buffer on scan_out[k]. SDFH has only QN, so every link inverts.

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set limit  $::env(SCAN_CHAIN_LIMIT)
set strip  [expr {round(2.7 * $dbu)}]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 911 "Scan port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Removes a tie cell once nothing reads it.
proc drop_unread_tie {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set tie [[lindex $iterms 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set count [llength $flops]
if {$count > $chains * $limit} {
  utl::error FLW 912 "$count scan flops need more than $chains chains of $limit"
}
set flops [lsort -integer -index 0 $flops]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

for {set k 0} {$k < $chains} {incr k} {
  set first [expr {$k * $count / $chains}]
  set last  [expr {($k + 1) * $count / $chains - 1}]

  # Serpentine order within the band
  set band {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop x y inst
    set row [expr {$y / $strip}]
    lappend band [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set band [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $band]] {lindex $flop 2}]

  # A synchronizer's first stage must feed only its second stage in the
  # functional mode, so it never ends a chain at the scan_out port.
  if {[llength $band] > 1 && [string match {*_sync_q*} [[lindex $band end] getName]]} {
    set band [lreplace $band end-1 end [lindex $band end] [lindex $band end-1]]
  }

  # Links
  set previous [port_net $block "scan_in\[$k\]"]
  foreach inst $band {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block [$inst findITerm QN]]
  }

  # Output buffer, in place of the constant that the RTL drives
  set out_net [port_net $block "scan_out\[$k\]"]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set inputs [lmap pin [$driver getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      $pin getNet
    }]
    odb::dbInst_destroy $driver
    foreach net $inputs {
      drop_unread_tie $net
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  utl::report "Scan chain $k: [llength $band] flops"
}
