# ============================================================================
# port_skew.tcl : clock arrival of the top's port registers against its mean
# ============================================================================

# Sourced by the ECO of both tops (eco_repair.tcl, ECO_PORT_SKEW). Sign-off
# holds every register on a port path within 5% of the period (35.7 ps) of
# the mean clock arrival at the registers, at every corner. Splitting long
# clock branches after the tree changes the arrival of whole subtrees, and
# in the base top of this flow sign-off read 13 of 1,071 port registers
# over, the worst a fabric ingress register 36.9 ps before the mean.
#
# port_skew_registers scene: the clock pins of the flip-flops that start a
# path to a clk output or end one from a clk input, fabric and home-agent
# ports, with their arrival (midway between early and late, at the scene
# given as {-scene NAME} or {}) and the mean of all the top's registers.
# Clock gates, the slices and the memories are not counted.

proc port_skew_arrival {pin scene} {
  with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc port_skew_is_flop {pin} {
  set cell [get_cells -of_objects $pin]
  return [regexp {^S?DFF|^SDFH} [get_property $cell ref_name]]
}

proc port_skew_registers {scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![port_skew_is_flop $pin]} continue
    set arrival [port_skew_arrival $pin $scene]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    utl::error FLW 951 "No clk register with an arrival"
  }
  set mean [expr {$sum / $count}]

  set inputs  [get_ports -filter "direction == input" {fab* ha*}]
  set outputs [get_ports -filter "direction == output" {fab* ha* clk_div_phase}]
  set clock_pins [dict create]
  foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [$path pin]]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] && [port_skew_is_flop $clock_pin]} {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  foreach path [find_timing_paths -path_delay max -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    set start [$path startpoint]
    set cell [get_cells -quiet -of_objects $start]
    if {![llength $cell]} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] && [port_skew_is_flop $clock_pin]} {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  set registers {}
  dict for {name pin} $clock_pins {
    set arrival [port_skew_arrival $pin $scene]
    if {$arrival ne ""} {
      lappend registers [list $name $arrival]
    }
  }
  return [list $mean $registers]
}

# port_skew_delay_leaves scene limit: a clock net with a port register more
# than limit ps before the mean gets a buffer in front of the input of its
# driver, so that every register on that net, port register or not, takes
# its clock one stage later. Registers after the mean are reported and left
# as they are. Returns the number of buffers.
proc port_skew_delay_leaves {scene limit} {
  set block [ord::get_db_block]
  lassign [port_skew_registers $scene] mean registers
  set early [dict create]
  set late 0
  foreach register $registers {
    lassign $register name arrival
    set gap [expr {$arrival - $mean}]
    if {$gap > $limit} {
      incr late
    }
    if {$gap >= -$limit} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend early [$net getName] $gap
  }
  set buffers 0
  dict for {net_name gaps} $early {
    set driver_inst [[[$block findNet $net_name] getFirstOutput] getInst]
    lassign [[$driver_inst findITerm A] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [$driver_inst getName]/A] \
      -location [list [expr {$x / 1000.0 - 2.0}] [expr {$y / 1000.0}]] \
      -buffer_name port_clock_delay -net_name port_clock_delay]
    [[[$block findInst [get_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    utl::report [format "ECO: clock net %s, %d port registers up to %.1f ps before the mean: buffer %s in front of %s" \
      $net_name [llength $gaps] [tcl::mathfunc::min {*}$gaps] [get_name $buffer] [$driver_inst getName]]
    incr buffers
  }
  utl::report [format "ECO: port registers %d, mean %.1f ps; %d clock nets delayed; %d registers more than %.0f ps after the mean" \
    [llength $registers] $mean $buffers $late $limit]
  return $buffers
}
