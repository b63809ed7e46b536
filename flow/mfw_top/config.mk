# ============================================================================
# config.mk : flow settings of the firewall top level
# ============================================================================

TOP_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
# The routed slice's views once they exist, else the trial views of its
# placement
SLICE_VIEWS := $(if $(wildcard $(PROJECT_DIR)/build/mfw_slice/final_views/mfw_slice.lef),$(PROJECT_DIR)/build/mfw_slice/final_views,$(PROJECT_DIR)/build/mfw_slice/views)

export DESIGN_NAME     = mfw_top
export DESIGN_NICKNAME = mfw_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/mfw_top/synth.v
export FUNC_SDC_FILE       = $(PROJECT_DIR)/constraints/mfw_top_func.sdc
export SDC_FILE            = $(TOP_DIR)/flow.sdc
export LEVEL_SDC_FILE      = $(SDC_FILE)

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/mfw_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/mfw_slice_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/mfw_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/mfw_slice_fast.lib

# The platform sets its own list after this file, so this one overrides it.
# DFFHQx4 has no scan twin, and SLVT is kept for timing repair after the
# clock tree.
# SLVT is kept for timing repair after the clock tree. The routing targets
# set TOP_LATE_REPAIR, since the global route stage bars this list again
# before its own repair.
TOP_SLVT_BARRED = $(if $(TOP_LATE_REPAIR),,*_ASAP7_75t_SL)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* \
                                 SDFL* DHL* DLL* ICGx*DC_* $(TOP_SLVT_BARRED)

export LAYER_PARASITICS_FILE = $(TOP_DIR)/parasitics.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Widths in um, heights in rows of 0.27 um. Every slice stands on a multiple
# of 8 rows (2.16 um), where its M4 pins meet the top's M4 tracks, so a slice
# and its channel take a multiple of 8 rows. The south margin leaves room for
# the refit, whose slices of 164 rows and channels of 4 rows keep that grid
# (168 rows).

export TOP_BAND_WIDTH         = 60
export TOP_STRIP_WIDTH        = 4.32
export TOP_CHANNEL_ROWS       = 5
export TOP_NORTH_ROWS         = 10
export TOP_SOUTH_ROWS         = 24
export TOP_CONTROL_HEIGHT     = 40
export TOP_REFIT_SHARE        = 0.06
export TOP_REFIT_SLICE_ROWS   = 164
export TOP_REFIT_CHANNEL_ROWS = 4

export PRE_FLOORPLAN_TCL   = $(TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 0.432
export MACRO_ROWS_HALO_Y   = 0.27
export PDN_TCL             = $(TOP_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS      = 12
export SCAN_CHAIN_LIMIT = 2000

export POST_FLOORPLAN_TCL            = $(TOP_DIR)/post_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/../scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL   = $(TOP_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_DIR)/../place_repair.tcl
export IO_PLACER_H            = M4 M6
export IO_PLACER_V            = M5 M7
export PLACE_PINS_ARGS        = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY          = 0.70
export PRE_GLOBAL_PLACE_TCL   = $(TOP_DIR)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_DIR)/port_buffers_free.tcl
export DONT_BUFFER_PORTS      = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL           = $(TOP_DIR)/clock_tree_post.tcl

# The routed slice's report, whose mean register latency the tree aims the
# slices' clock pins by (clock_tree_post.tcl)
export TOP_SLICE_REPORT = $(PROJECT_DIR)/build/mfw_slice/reports/final/func_slow.txt

# Leaf clusters wider than about 15 um gave register clocks up to 106 ps of
# slew on the platform's resistive wires.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 15

# Hold inside the top reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN      = 10

# Global route's repair estimated the fabric input paths at -8 ps, and the
# extracted layout read them at -37 ps, so it aims 40 ps above the period.
ifdef TOP_LATE_REPAIR
export SETUP_SLACK_MARGIN  = 40
endif
include $(PROJECT_DIR)/tools/top_repair.mk

# ----------------------------------------------------------------------------
# Routing and final files
# ----------------------------------------------------------------------------

# The technology LEF has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1

export ADDITIONAL_GDS = $(PROJECT_DIR)/build/mfw_slice/final.gds
