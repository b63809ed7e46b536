# ============================================================================
# mfw_top_func.sdc : functional constraints of the firewall top level
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# AXI4-Lite clock
# ----------------------------------------------------------------------------

# The divided clock is defined on the output of the AXI clock mux cell, after
# the divider register, so that the tree builder sees one clock on that pin.
# The cell is found by its leaf name, which flat and hierarchical netlists
# share.
set axi_clock_mux  [get_cells -hierarchical *u_axi_clock_mux*u_cell]
set axi_clock_root [get_pins -of_objects $axi_clock_mux -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $axi_clock_root
set_clock_uncertainty -setup 21 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# The functional mode runs with test mode off, so the AXI clock mux passes
# only the divider and no second clock reaches its output.
set_case_analysis 0 [get_ports test_mode]

# Case analysis leaves the mux's clk leg in place as a clock pin beside the
# divider's data pin, which would want a gating check that has no meaning
# here. That leg serves only test mode, so its arc is cut in this mode.
set_disable_timing -from A1 -to Y $axi_clock_mux

# The functional mode runs with the scan enable off. It reaches every flop,
# clock gate and slice over the whole die, and is timed in the shift mode.
# The flow's own constraints leave it free, so that placement and the tree's
# repair see the chains and fix their hold.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]

  # The scan inputs reach only the scan inputs of flops, which the scan
  # enable deselects in this mode. The slices' abstract views cannot see
  # that, so the inputs are held here.
  set_case_analysis 0 [get_ports scan_in*]
}

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

set_max_transition 75 -clock_path [all_clocks]
set_max_transition 150 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk]
set axi_outside  [at_mean_arrival axi_clk]

# Fabric ports
set fabric_inputs  [get_ports -filter "direction == input"  fab*]
set fabric_outputs [get_ports -filter "direction == output" fab*]
set_input_delay  {*}$core_outside -max 300 $fabric_inputs
set_input_delay  {*}$core_outside -min 0   $fabric_inputs
set_output_delay {*}$core_outside -max 320 $fabric_outputs
set_output_delay {*}$core_outside -min 0   $fabric_outputs

# Home-agent ports
set home_inputs  [get_ports -filter "direction == input"  ha*]
set home_outputs [get_ports -filter "direction == output" ha*]
set_input_delay  {*}$core_outside -max 360 $home_inputs
set_input_delay  {*}$core_outside -min 0   $home_inputs
set_output_delay {*}$core_outside -max 370 $home_outputs
set_output_delay {*}$core_outside -min 0   $home_outputs

# AXI4-Lite and interrupt
set axi_inputs  [get_ports -filter "direction == input && name != axi_aresetn" axi_*]
set axi_outputs [get_ports -filter "direction == output" {axi_* irq_*}]
set_input_delay  {*}$axi_outside -max 600 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 600 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# axi_aresetn is also read in the clk domain, where the divider and the
# output force need it while axi_clk is stopped. One clk cycle left no
# window after its 600 ps input delay once both clock paths were derated,
# so it enters through a two-register synchronizer and is taken as
# asynchronous: no input delay, and only its wire to the first stage is
# bounded.
set_max_delay 150 -ignore_clock_latency -from [get_ports axi_aresetn] \
  -to [get_cells {u_clk_rst.axi_pin_sync_q*}]

# The output force loads only at a clk edge that is also a rising edge of
# axi_clk, and is cleared elsewhere only while the divider is stopped or
# axi_aresetn is low, when the bus samples nothing. Its path through the
# output gates to the ready, valid and interrupt pins therefore has two clk
# cycles, as any axi_clk path.
set output_force  [get_cells {u_clk_rst.outputs_on_q*}]
set forced_outputs [get_ports {axi_awready axi_wready axi_arready axi_bvalid axi_rvalid irq_violation}]
set_multicycle_path 2 -setup -start -from $output_force -to $forced_outputs
set_multicycle_path 1 -hold  -start -from $output_force -to $forced_outputs

# Clock phase, a clk register output with the fabric's budget
set phase_output [get_ports clk_div_phase]
set_output_delay {*}$core_outside -max 320 $phase_output
set_output_delay {*}$core_outside -min 0   $phase_output

# Core reset and test
set other_inputs  [get_ports {rst_n scan_en test_mode scan_in*}]
set other_outputs [get_ports {scan_out*}]
set_input_delay  {*}$core_outside -max 300 $other_inputs
set_input_delay  {*}$core_outside -min 0   $other_inputs
set_output_delay {*}$core_outside -max 320 $other_outputs
set_output_delay {*}$core_outside -min 0   $other_outputs

# The chain ends carry scan data only while the chains shift, which the shift
# mode times. In this mode they show the last flop of each chain, which
# nothing outside samples.
set_false_path -to $other_outputs
