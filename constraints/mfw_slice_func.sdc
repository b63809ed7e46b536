# ============================================================================
# mfw_slice_func.sdc : functional constraints of one firewall slice
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# The functional mode runs with test mode off. The pin only forces the clock
# gates open and holds the memories disabled, and it would otherwise be timed
# against the root gate, which the tree clocks far ahead of the registers.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is low in the functional mode and is timed at 10 ns in the
# shift mode. The flow's own constraints leave it free, so that placement and
# the tree's repair see the chains and fix their hold.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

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
# Every west and south port is registered on both sides, so a path across the
# edge has 693 ps (714 less 21 of uncertainty). The top keeps 360 ps for its
# register, up to 350 um of repeated wire from its table bus and response
# merge, and the skew left between the two trees. The slice keeps 333 ps,
# enough for a queue write or a poison record crossing the slice.
# The home-agent ports pass only the top's port buffer in its east strip, so
# they take the top's budgets (360 ps in, 370 ps out) and 30 ps for that.

set outside [at_mean_arrival clk]

set west_inputs [get_ports {rst_n cfg_enable
                            in_req_valid in_req_hdr* in_req_port*
                            in_wb_valid in_wb_hdr* in_wb_port*
                            psn_req_credit psn_wb_credit
                            tbl_valid tbl_op* tbl_index* tbl_wdata*}]
set west_outputs [get_ports {in_req_credit in_wb_credit
                             psn_req_valid psn_req_rec* psn_wb_valid psn_wb_rec*
                             tbl_done tbl_rdata* tbl_rstat*
                             slice_ready slice_idle}]
set test_inputs  [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]
set home_inputs  [get_ports {ha_req_credit ha_wb_credit}]
set home_outputs [get_ports {ha_valid ha_wb ha_hdr*}]

# West edge
set_input_delay  {*}$outside -max 360 $west_inputs
set_input_delay  {*}$outside -min 0   $west_inputs
set_output_delay {*}$outside -max 360 $west_outputs
set_output_delay {*}$outside -min 0   $west_outputs

# Test ports, west edge
set_input_delay  {*}$outside -max 360 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 360 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs

# East edge
set_input_delay  {*}$outside -max 390 $home_inputs
set_input_delay  {*}$outside -min 0   $home_inputs
set_output_delay {*}$outside -max 400 $home_outputs
set_output_delay {*}$outside -min 0   $home_outputs
