# ============================================================================
# config.mk : flow settings of the refit slice
# ============================================================================

REFIT_SLICE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(REFIT_SLICE_DIR)/../mfw_slice/config.mk

# The base slice's scripts and settings hold, but for the netlist and the
# outline.

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The base slice's final netlist without its buffers and clock tree
# (flow/refit_netlist.tcl), so that the refit's logic, scan chains included,
# is the base's. Its repairs may only size and buffer, which the floorplan
# stores in the database for every later stage.

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/mfw_slice_refit/netlist.v
export SCAN_STITCHED       = 1
export PRE_FLOORPLAN_TCL   = $(REFIT_SLICE_DIR)/floorplan.tcl
export KEEP_LOGIC_TCL      = $(PROJECT_DIR)/tools/keep_logic.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 164 rows, in which the segment memory still stands upright, at the base
# width, so that the top keeps its own. The pins are placed again under the
# base rules, since only the top's pins must stay where they were.

export SLICE_ROWS  = 164
export SLICE_WIDTH = 222.912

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

# The refit's logic band is 7% lower than the base's, and every net from the
# logic west of the segment memory to the banks crosses the memory on M6 or
# in the one channel south of it. With the memory at 14% of the width the
# queues and the verdict were placed on both sides of it, about 600 nets
# crossed, and the router left shorts over it. Near the west edge only the
# port nets cross it, and global routing fills at most 119% of what detailed
# routing can.
export SLICE_SEGMENT_AT = 0.025
