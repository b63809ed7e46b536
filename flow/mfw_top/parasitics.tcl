# ============================================================================
# parasitics.tcl : wire values for placement and clock estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire (51 ohm/um) stands for a low layer. The trees are
# routed on M5 and above, at 19 ohm/um.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
