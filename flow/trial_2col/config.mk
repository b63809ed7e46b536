# ============================================================================
# config.mk : two-column outline trial of the firewall top
# ============================================================================

TRIAL_DIR   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TRIAL_DIR)/../..)
BASE_DIR    := $(PROJECT_DIR)/flow/mfw_top
# The reshaped abstract, with the routed slice's own timing views
SLICE_LEF   := $(PROJECT_DIR)/build/trial_2col/views/mfw_slice.lef
SLICE_LIBS  := $(PROJECT_DIR)/build/mfw_slice/final_views

export DESIGN_NAME     = mfw_top
export DESIGN_NICKNAME = mfw_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/mfw_top/synth.v
export FUNC_SDC_FILE       = $(PROJECT_DIR)/constraints/mfw_top_func.sdc
export SDC_FILE            = $(BASE_DIR)/flow.sdc
export LEVEL_SDC_FILE      = $(SDC_FILE)

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIBS)/mfw_slice_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_LIBS)/mfw_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_LIBS)/mfw_slice_fast.lib

# Same barred cells as the base top at placement
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* \
                                 SDFL* DHL* DLL* ICGx*DC_* *_ASAP7_75t_SL

export LAYER_PARASITICS_FILE = $(BASE_DIR)/parasitics.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Widths in um on the 0.432 um grid, heights in rows of 0.27 um. A slice of
# 268 rows and its 28-row channel make 296 rows, a multiple of 8, so every
# slice's M4 pins meet the top's M4 tracks.

export TRIAL_WEST_STRIP_WIDTH = 5.184
export TRIAL_SPINE_WIDTH      = 49.248
export TRIAL_EAST_STRIP_WIDTH = 6.48
export TRIAL_CHANNEL_ROWS     = 28
export TRIAL_NORTH_ROWS       = 24
export TRIAL_SOUTH_ROWS       = 24
export TRIAL_CONTROL_HEIGHT   = 40

export PRE_FLOORPLAN_TCL   = $(TRIAL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TRIAL_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 0.432
export MACRO_ROWS_HALO_Y   = 0.27
export PDN_TCL             = $(BASE_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS      = 12
export SCAN_CHAIN_LIMIT = 2000

export POST_FLOORPLAN_TCL            = $(TRIAL_DIR)/post_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL   = $(TRIAL_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/place_repair.tcl
export IO_PLACER_H            = M4 M6
export IO_PLACER_V            = M5 M7
export PLACE_PINS_ARGS        = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY          = 0.70
export PRE_GLOBAL_PLACE_TCL   = $(TRIAL_DIR)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL  = $(BASE_DIR)/port_buffers_free.tcl
export DONT_BUFFER_PORTS      = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER = M7
