# ============================================================================
# parasitics.tcl : wire values for placement and clock estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire (51 ohm/um) stands for a low layer. The trees are
# routed on M5 and above, at 19 ohm/um.
set_wire_rc -clock -layer M5
