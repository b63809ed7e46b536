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

# The memories come with one typical view only, so they carry twice the
# derate of the library cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
