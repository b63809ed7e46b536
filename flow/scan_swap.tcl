# ============================================================================
# scan_swap.tcl : flops to scan flops, gates to the scan enable
# ============================================================================

# A netlist whose chains are already stitched (the refit's) keeps them.
if {[info exists ::env(SCAN_STITCHED)] && $::env(SCAN_STITCHED)} {
  return
}

# Every DFFHQN flop becomes the SDFH scan flop of the same drive and Vt, under
# its own name. The scan inputs stay open until the chains are stitched by
# location after the first global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_port   [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# Removes a tie cell once nothing reads it.
proc drop_unread_tie {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set flops [lmap inst [$block getInsts] {
  if {![string match DFFHQNx* [[$inst getMaster] getName]]} continue
  set inst
}]

foreach flop $flops {
  regexp {^DFFHQN(x\d+)_(.*)$} [[$flop getMaster] getName] -> size library
  set scan_master [$db findMaster SDFH${size}_$library]
  set name [$flop getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }

  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

utl::report "Scan flops: [llength $flops] swapped"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Synthesis ties the test input of the gates that it infers low. The scan
# enable opens them while the chains shift, and leaves them to their enables
# in capture, where the netlist then behaves as the RTL does. Gates that the
# RTL places keep their own test input.

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_input [$inst findITerm SE]
  set tie [$test_input getNet]
  if {$tie eq "NULL" || ![tie_driven $tie]} continue
  $test_input disconnect
  $test_input connect $scan_enable
  drop_unread_tie $tie
  incr gates
}

utl::report "Clock gates: $gates opened by the scan enable"
