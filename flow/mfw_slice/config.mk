# ============================================================================
# config.mk : flow settings of the firewall slice
# ============================================================================

SLICE_DIR   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)

export DESIGN_NAME     = mfw_slice
export DESIGN_NICKNAME = mfw_slice
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/mfw_slice/synth.v
export FUNC_SDC_FILE       = $(PROJECT_DIR)/constraints/mfw_slice_func.sdc
export SDC_FILE            = $(SLICE_DIR)/flow.sdc

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file, so this one overrides it.
# DFFHQx4 has no scan twin, and SLVT is kept for timing repair after the
# clock tree. The routing targets set SLICE_LATE_REPAIR, since the global
# route stage bars this list again before its own repair.
SLICE_SLVT_BARRED = $(if $(SLICE_LATE_REPAIR),,*_ASAP7_75t_SL)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* \
                                 SDFL* DHL* DLL* ICGx*DC_* $(SLICE_SLVT_BARRED)

export LAYER_PARASITICS_FILE = $(SLICE_DIR)/parasitics.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export SLICE_ROWS        = 171
export SLICE_UTILIZATION = 60
export SLICE_SEGMENT_AT  = 0.14
export SLICE_BANKS_FROM  = 0.185
export SLICE_BANKS_TO    = 0.97

export PRE_FLOORPLAN_TCL   = $(SLICE_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(SLICE_DIR)/pdn.tcl

# The platform soft-blocks 9.5 um around each memory during global placement
# (MACRO_PLACE_HALO of 10 um), which would leave no room in the bank
# channels, where the lanes' raw registers belong. Cells keep off the
# memories by the rows' halos alone.
export MACRO_PLACE_HALO    = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS      = 4
export SCAN_CHAIN_LIMIT = 2000

export POST_FLOORPLAN_TCL            = $(SLICE_DIR)/../scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/../scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL   = $(SLICE_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL  = $(SLICE_DIR)/../place_repair.tcl
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PLACE_PINS_ARGS        = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY_LB_ADDON = 0.20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export LEVEL_SDC_FILE         = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SLICE_DIR)/../clock_tree_pre.tcl
export POST_CTS_TCL           = $(SLICE_DIR)/../clock_tree_post.tcl

# Sign-off holds register clock pins to 60 ps at the typical corner, which
# the 75 ps clock limit of the slow corner does not ensure: a gated branch
# whose registers spread over 46 um read 78 ps slow and 63 ps typical. The
# tree is given a 60 ps limit at the register pins, which it meets with some
# margin at the slow corner.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_sink_slew 60

# Hold inside a slice reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER = M6

# The flow times both corners in one session, and its port budgets then
# count from another register than sign-off's one-corner sessions pick,
# which read the east outputs up to 10 ps worse after the tree.
ifdef SLICE_LATE_REPAIR
export SETUP_SLACK_MARGIN = 10
endif

# The technology LEF has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1
