# ============================================================================
# config.mk : flow settings of the refit slice
# ============================================================================

REFIT_SLICE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(REFIT_SLICE_DIR)/../mfw_slice/config.mk

# The base slice's netlist, scripts and settings hold, but for the outline.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 164 rows, in which the segment memory still stands upright.
# The base width is kept, so that the top keeps its own: the base's 60% over
# 171 rows is the same area as 62.561% over 164, from which the outline
# script finds the same width. The pins are placed again under the base
# rules, since only the top's pins must stay where they were.

export SLICE_ROWS        = 164
export SLICE_UTILIZATION = 62.5609756098

# The segment memory stands on the 2.16 um grid of its pins, 2.16 um above
# the south edge and 0.12 um below the north one, so every wire around its
# end takes the south passage. With the base's 0.54 um halo, cells in that
# passage left 767 router violations there. A halo of the passage's full
# height keeps it for wires.
export MACRO_ROWS_HALO_Y = 2.16

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export POST_CTS_TCL = $(REFIT_SLICE_DIR)/clock_tree_post.tcl
