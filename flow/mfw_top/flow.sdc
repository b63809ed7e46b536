# ============================================================================
# flow.sdc : functional constraints with scan enable left free
# ============================================================================

set ::scan_enable_free 1
source $::env(FUNC_SDC_FILE)

# Scan enable only shifts at 10 ns, so its paths keep their hold check here
# and drop the at-speed setup check that the functional mode never makes.
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -from [get_ports scan_in*]

# Clock transition is repaired to 70 ps here against the 75 ps limit, since
# sign-off's extraction read one trunk buffer 0.3 ps over it where the flow's
# read it inside.
set_max_transition 70 -clock_path [all_clocks]
