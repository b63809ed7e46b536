# ============================================================================
# mfw_top_shift.sdc : scan shift constraints of the firewall top level
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Shift holds test mode on, which selects clk for the AXI domain, forces every
# clock gate open and keeps the memories disabled.
set_case_analysis 1 [get_ports test_mode]

# Case analysis leaves the divider's leg of the AXI clock mux in place as a
# data pin beside the clk leg. That leg serves only the functional mode, so
# its arc is cut here.
set axi_clock_mux [get_cells -hierarchical *u_axi_clock_mux*u_cell]
set_disable_timing -from B1 -to Y $axi_clock_mux

# Shift holds the scan enable on, so every scan flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

set_max_transition 75 -clock_path [get_clocks clk]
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

set outside [at_mean_arrival clk]

set shifted_inputs [get_ports -filter "direction == input && name != clk && name != axi_aresetn" *]
set_input_delay  {*}$outside -max 2000 $shifted_inputs
set_input_delay  {*}$outside -min 0    $shifted_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# axi_aresetn enters through a two-register synchronizer and is taken as
# asynchronous in both modes: only its wire to the first stage is bounded.
set_max_delay 150 -ignore_clock_latency -from [get_ports axi_aresetn] \
  -to [get_cells {u_clk_rst.axi_pin_sync_q*}]
