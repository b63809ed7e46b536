# ============================================================================
# config.mk : flow settings of the refit top level
# ============================================================================

REFIT_TOP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

include $(REFIT_TOP_DIR)/../mfw_top/config.mk

# The base top's scripts and settings hold, but for those below.

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The base top's final netlist without its buffers and clock tree, as for
# the refit slice, with repairs held to sizes and buffers.

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/mfw_top_refit/netlist.v
export SCAN_STITCHED       = 1
export PRE_FLOORPLAN_TCL   = $(REFIT_TOP_DIR)/floorplan.tcl
export KEEP_LOGIC_TCL      = $(PROJECT_DIR)/tools/keep_logic.tcl

# ----------------------------------------------------------------------------
# Refit slice
# ----------------------------------------------------------------------------

SLICE_VIEWS := $(PROJECT_DIR)/build/mfw_slice_refit/final_views

export TOP_SLICE_REPORT = $(PROJECT_DIR)/build/mfw_slice_refit/reports/final/func_slow.txt

export ADDITIONAL_GDS = $(PROJECT_DIR)/build/mfw_slice_refit/final.gds

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Eight slices of 164 rows, seven channels of 4 rows and the margins make
# 1,350 rows, 87 fewer than the base. The slices stand one row higher than
# a 10-row north margin would put them, so that they keep the base's 8-row
# grid, which the tracks below carry over from the base.

export TOP_CHANNEL_ROWS = $(TOP_REFIT_CHANNEL_ROWS)
export TOP_NORTH_ROWS   = 9
export TOP_SOUTH_ROWS   = 1
export TOP_GRID_ROWS    = 87

export REFIT_BASE_DEF = $(PROJECT_DIR)/build/mfw_top/final.def

# The platform names its own track script after this file.
override export MAKE_TRACKS = $(REFIT_TOP_DIR)/tracks.tcl

export PDN_TCL = $(REFIT_TOP_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(REFIT_TOP_DIR)/pins.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(REFIT_TOP_DIR)/clock_trunks.tcl
