# ============================================================================
# flow.mk : synthesis and layout targets by level
# ============================================================================
# Needs tools/flow.mk for SYNTH, PNR and ORFS.

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

RTL_FILES = rtl/mfw_pkg.sv $(filter-out rtl/mfw_pkg.sv,$(wildcard rtl/*.sv))

# The slice is built again only when its own sources change.
SLICE_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/mfw_slice.json'))['files']))")

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

SLICE_BUILD   = build/mfw_slice
SLICE_ORFS    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mfw_slice/config.mk WORK_HOME=$(CURDIR)/$(SLICE_BUILD)
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/mfw_slice/base

.PHONY: slice-synth slice-floorplan slice-place slice-cts

slice-synth: $(SLICE_BUILD)/synth.v

$(SLICE_BUILD)/synth.v: tools/synth.tcl constraints/mfw_slice_func.sdc $(SLICE_RTL_FILES)
	mkdir -p $(SLICE_BUILD)
	$(SYNTH) mfw_slice $(SLICE_BUILD) constraints/mfw_slice_func.sdc $(SLICE_RTL_FILES) \
	  > $(SLICE_BUILD)/synth.log 2>&1 || (tail -20 $(SLICE_BUILD)/synth.log; exit 1)
	cat $(SLICE_BUILD)/synth_counts.txt

slice-floorplan: $(SLICE_BUILD)/synth.v
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	$(SLICE_ORFS) 2_floorplan.odb.def
	cp $(SLICE_RESULTS)/2_floorplan.odb.def $(SLICE_BUILD)/floorplan.def

slice-place: slice-floorplan
	$(SLICE_ORFS) do-place
	$(SLICE_ORFS) 3_place.odb.def
	cp $(SLICE_RESULTS)/3_place.odb.def $(SLICE_BUILD)/place.def
	LEVEL_DIR=flow/mfw_slice ODB_FILE=$(SLICE_RESULTS)/3_place.odb REPORT_DIR=$(SLICE_BUILD)/reports \
	  SDC_FILE=constraints/mfw_slice_func.sdc $(PNR) flow/report_timing.tcl
	mkdir -p runs
	DEF_FILE=$(SLICE_BUILD)/place.def IMAGE_FILE=runs/mfw_slice_place.png $(PICTURE) flow/picture.tcl

# The stages below start from the placed database as it stands, and never
# place the slice again.

slice-cts:
	test -f $(SLICE_RESULTS)/3_place.odb
	$(SLICE_ORFS) do-cts
	$(SLICE_ORFS) 4_cts.odb.def
	cp $(SLICE_RESULTS)/4_cts.odb.def $(SLICE_BUILD)/cts.def

# ----------------------------------------------------------------------------
# Slice routing and final files
# ----------------------------------------------------------------------------
# Routing continues from the placement above. Global route repairs with SLVT
# let in, as the repair after the tree does. The final stage writes the DEF,
# GDS and netlist that sign-off reads, then times the extracted layout in one
# session for each mode and corner.

SLICE_ROUTE_ORFS    = $(SLICE_ORFS)
SLICE_ROUTE_RESULTS = $(SLICE_RESULTS)
SLICE_MODES         = func shift
SLICE_TIME_CORNERS  = slow fast

.PHONY: slice-grt slice-route slice-final slice-final-timing

slice-grt:
	test -f $(SLICE_ROUTE_RESULTS)/4_cts.odb
	$(SLICE_ROUTE_ORFS) SLICE_LATE_REPAIR=1 do-grt

slice-route:
	test -f $(SLICE_ROUTE_RESULTS)/5_1_grt.odb
	$(SLICE_ROUTE_ORFS) SLICE_LATE_REPAIR=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

slice-final:
	test -f $(SLICE_ROUTE_RESULTS)/5_route.odb
	$(SLICE_ROUTE_ORFS) do-finish
	$(SLICE_ROUTE_ORFS) do-gds
	cp $(SLICE_ROUTE_RESULTS)/6_final.def $(SLICE_BUILD)/final.def
	$(PYTHON) scripts/gds_dates.py $(SLICE_ROUTE_RESULTS)/6_final.gds $(SLICE_BUILD)/final.gds
	cp $(SLICE_ROUTE_RESULTS)/6_final.v $(SLICE_BUILD)/final.v
	$(MAKE) $(addprefix -f ,$(MAKEFILE_LIST)) slice-final-timing
	DEF_FILE=$(SLICE_BUILD)/final.def IMAGE_FILE=runs/mfw_slice_route.png $(PICTURE) flow/picture.tcl

slice-final-timing:
	mkdir -p $(SLICE_BUILD)/reports/final
	$(foreach mode,$(SLICE_MODES),$(foreach corner,$(SLICE_TIME_CORNERS), \
	  REPORT_MODE=$(mode) REPORT_CORNER=$(corner) ODB_FILE=$(SLICE_ROUTE_RESULTS)/6_final.odb \
	  SPEF_FILE=$(SLICE_ROUTE_RESULTS)/6_final.spef SDC_FILE="constraints/mfw_slice_$(mode).sdc $(SLICE_EXTRA_SDC_$(mode))" \
	  REPORT_FILE=$(SLICE_BUILD)/reports/final/$(mode)_$(corner).txt \
	  $(PNR) flow/report_routed.tcl > $(SLICE_BUILD)/reports/final/$(mode)_$(corner).log 2>&1 \
	  || (tail -20 $(SLICE_BUILD)/reports/final/$(mode)_$(corner).log; exit 1);))
	head -14 $(SLICE_BUILD)/reports/final/*.txt

# ----------------------------------------------------------------------------
# Slice ECO
# ----------------------------------------------------------------------------
# One slew round of the top's ECO (flow/eco_repair.tcl) on a copy of the
# final database, in the variant eco, whose files then replace the final
# ones. The tree left a clock gate, an ICGx3, driving two leaf buffers over
# 88 um of wire, and the flow read 75.4 ps at the far one, flat timing
# 76.4 ps in every slice copy, against the SDC's 75. The round may grow such
# a clock gate, and small clock buffers likewise; it repairs no timing.
# The refit slice starts from the database before this round
# (refit-slice-netlist, flow/refit.mk), since the refit lays its tree out
# again.

SLICE_ECO_RESULTS = $(SLICE_BUILD)/results/asap7/mfw_slice/eco

.PHONY: slice-eco

slice-eco: TOP_ECO_RESULTS = $(SLICE_ECO_RESULTS)
slice-eco: TOP_ECO_ORFS    = $(SLICE_ORFS) FLOW_VARIANT=eco SLICE_LATE_REPAIR=1 ECO_GROW_CLOCK_GATES=1 \
                            ECO_SMALL_CLOCK_BUFFERS="2 3 4 4f 5 6f 8" ECO_SLEW_ONLY=1
slice-eco:
	test -f $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(SLICE_ECO_RESULTS)
	rm -f $(SLICE_ECO_RESULTS)/6_1_fill.odb
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO_RESULTS)/6_eco_start.sdc
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_ECO_RESULTS)/5_route.sdc
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO_RESULTS)/6_1_fill.sdc
	$(call top_eco_round,$(SLICE_RESULTS),1)
	$(TOP_ECO_ORFS) do-gds
	cp $(SLICE_ECO_RESULTS)/6_final.def $(SLICE_BUILD)/final.def
	$(PYTHON) scripts/gds_dates.py $(SLICE_ECO_RESULTS)/6_final.gds $(SLICE_BUILD)/final.gds
	cp $(SLICE_ECO_RESULTS)/6_final.v $(SLICE_BUILD)/final.v
	$(MAKE) $(addprefix -f ,$(MAKEFILE_LIST)) slice-final-timing SLICE_ROUTE_RESULTS=$(SLICE_ECO_RESULTS)
	DEF_FILE=$(SLICE_BUILD)/final.def IMAGE_FILE=runs/mfw_slice_route.png $(PICTURE) flow/picture.tcl

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------
# Trial views from the placed slice, before its clock tree. Each corner is
# written in a session of its own, from constraints without the driving cell,
# which the view would otherwise count into every arc.

SLICE_VIEWS   = $(SLICE_BUILD)/views
SLICE_CORNERS = slow typical fast

.PHONY: slice-views

slice-views: $(SLICE_VIEWS)/mfw_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/mfw_slice_$(corner).lib)

$(SLICE_RESULTS)/3_place.odb: $(SLICE_BUILD)/synth.v
	$(MAKE) $(addprefix -f ,$(MAKEFILE_LIST)) slice-place

$(SLICE_VIEWS)/mfw_slice_views.sdc: constraints/mfw_slice_func.sdc
	mkdir -p $(SLICE_VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(SLICE_VIEWS)/mfw_slice_%.lib: $(SLICE_RESULTS)/3_place.odb $(SLICE_VIEWS)/mfw_slice_views.sdc flow/write_views.tcl
	VIEW_CORNER=$* VIEW_DIR=$(SLICE_VIEWS) LEVEL_DIR=flow/mfw_slice ODB_FILE=$(SLICE_RESULTS)/3_place.odb \
	  SDC_FILE=$(SLICE_VIEWS)/mfw_slice_views.sdc WRITE_LEF=$(if $(filter slow,$*),1,0) \
	  $(PNR) flow/write_views.tcl > $(SLICE_VIEWS)/views_$*.log 2>&1 || (tail -20 $(SLICE_VIEWS)/views_$*.log; exit 1)

$(SLICE_VIEWS)/mfw_slice.lef: $(SLICE_VIEWS)/mfw_slice_slow.lib

# Final views from the routed slice after its ECO, with its parasitics and
# its tree, so
# that each clock pin carries the slice's own latency and load. They stand in
# a folder of their own, and the top takes them in place of the trial views
# once they exist.

SLICE_FINAL_VIEWS = $(SLICE_BUILD)/final_views
TOP_SLICE_VIEWS   = $(if $(wildcard $(SLICE_FINAL_VIEWS)/mfw_slice.lef),$(SLICE_FINAL_VIEWS),$(SLICE_VIEWS))

.PHONY: slice-final-views top-slice-views

slice-final-views: $(SLICE_VIEWS)/mfw_slice_views.sdc
	test -f $(SLICE_ECO_RESULTS)/6_final.odb
	mkdir -p $(SLICE_FINAL_VIEWS)
	$(foreach corner,$(SLICE_CORNERS), \
	  VIEW_CORNER=$(corner) VIEW_DIR=$(SLICE_FINAL_VIEWS) LEVEL_DIR=flow/mfw_slice ODB_FILE=$(SLICE_ECO_RESULTS)/6_final.odb \
	  SPEF_FILE=$(SLICE_ECO_RESULTS)/6_final.spef SDC_FILE=$(SLICE_VIEWS)/mfw_slice_views.sdc \
	  WRITE_LEF=$(if $(filter slow,$(corner)),1,0) \
	  $(PNR) flow/write_views.tcl > $(SLICE_FINAL_VIEWS)/views_$(corner).log 2>&1 \
	  || (tail -20 $(SLICE_FINAL_VIEWS)/views_$(corner).log; exit 1);)
	grep -A3 "max_clock_tree_path" $(SLICE_FINAL_VIEWS)/mfw_slice_slow.lib | grep values | head -2

top-slice-views: $(if $(filter $(SLICE_FINAL_VIEWS),$(TOP_SLICE_VIEWS)),,slice-views)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The slices stay black boxes, timed by their slow view. Their RTL is read
# only for the module's ports.

TOP_BUILD   = build/mfw_top
TOP_ORFS    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mfw_top/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD)
TOP_RESULTS = $(TOP_BUILD)/results/asap7/mfw_top/base

.PHONY: top-synth top-floorplan top-place

top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: tools/synth.tcl constraints/mfw_top_func.sdc $(RTL_FILES) $(TOP_SLICE_VIEWS)/mfw_slice_slow.lib
	mkdir -p $(TOP_BUILD)
	$(SYNTH) mfw_top $(TOP_BUILD) constraints/mfw_top_func.sdc \
	  -blackbox mfw_slice -liberty $(TOP_SLICE_VIEWS)/mfw_slice_slow.lib $(RTL_FILES) \
	  > $(TOP_BUILD)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth.log; exit 1)
	cat $(TOP_BUILD)/synth_counts.txt

top-floorplan: $(TOP_BUILD)/synth.v top-slice-views
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	$(TOP_ORFS) 2_floorplan.odb.def
	cp $(TOP_RESULTS)/2_floorplan.odb.def $(TOP_BUILD)/floorplan.def

top-place: top-floorplan
	$(TOP_ORFS) do-place
	$(TOP_ORFS) 3_place.odb.def
	cp $(TOP_RESULTS)/3_place.odb.def $(TOP_BUILD)/place.def
	LEVEL_DIR=flow/mfw_top ODB_FILE=$(TOP_RESULTS)/3_place.odb REPORT_DIR=$(TOP_BUILD)/reports \
	  SDC_FILE=constraints/mfw_top_func.sdc BLOCK_LIBS=$(TOP_SLICE_VIEWS)/mfw_slice_slow.lib \
	  $(PNR) flow/report_timing.tcl
	mkdir -p runs
	DEF_FILE=$(TOP_BUILD)/place.def IMAGE_FILE=runs/mfw_top_place.png BLOCK_LEFS=$(TOP_SLICE_VIEWS)/mfw_slice.lef \
	  $(PICTURE) flow/picture.tcl
	DEF_FILE=$(TOP_BUILD)/place.def IMAGE_FILE=runs/mfw_top_small.png IMAGE_WIDTH=360 \
	  BLOCK_LEFS=$(TOP_SLICE_VIEWS)/mfw_slice.lef $(PICTURE) flow/picture.tcl

.PHONY: top-congestion

top-congestion:
	ODB_FILE=$(TOP_RESULTS)/3_place.odb REPORT_DIR=$(TOP_BUILD)/reports \
	  $(PNR) flow/mfw_top/congestion.tcl > $(TOP_BUILD)/reports/congestion.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/reports/congestion.log; exit 1)
	grep -E "Total|overflow|M[2-7] " $(TOP_BUILD)/reports/congestion.log | tail -12
	cat $(TOP_BUILD)/reports/band_cut.txt

# ----------------------------------------------------------------------------
# Top clock tree, routing and final files
# ----------------------------------------------------------------------------
# The top is built on the final slice views, so its tree balances each
# slice's clock pin against the slice's own latency. Global route repairs
# with SLVT let in, as the repair after the tree does.

TOP_MODES        = func shift
TOP_TIME_CORNERS = slow fast
TOP_BLOCK_VIEWS  = $(CURDIR)/$(TOP_SLICE_VIEWS)/mfw_slice_CORNER.lib

.PHONY: top-cts top-grt top-route top-final top-final-timing

top-cts:
	test -f $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts
	$(TOP_ORFS) 4_cts.odb.def
	cp $(TOP_RESULTS)/4_cts.odb.def $(TOP_BUILD)/cts.def

top-grt:
	test -f $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) TOP_LATE_REPAIR=1 do-grt

top-route:
	test -f $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) TOP_LATE_REPAIR=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final:
	test -f $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	$(PYTHON) scripts/gds_dates.py $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	$(MAKE) $(addprefix -f ,$(MAKEFILE_LIST)) top-final-timing
	DEF_FILE=$(TOP_BUILD)/final.def IMAGE_FILE=runs/mfw_top_route.png BLOCK_LEFS=$(TOP_SLICE_VIEWS)/mfw_slice.lef \
	  $(PICTURE) flow/picture.tcl

TOP_TIMING_RESULTS ?= $(TOP_RESULTS)

top-final-timing:
	mkdir -p $(TOP_BUILD)/reports/final
	$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_TIME_CORNERS), \
	  REPORT_MODE=$(mode) REPORT_CORNER=$(corner) ODB_FILE=$(TOP_TIMING_RESULTS)/6_final.odb \
	  SPEF_FILE=$(TOP_TIMING_RESULTS)/6_final.spef SDC_FILE=constraints/mfw_top_$(mode).sdc \
	  BLOCK_VIEWS=$(TOP_BLOCK_VIEWS) REPORT_FILE=$(TOP_BUILD)/reports/final/$(mode)_$(corner).txt \
	  $(PNR) flow/report_routed.tcl > $(TOP_BUILD)/reports/final/$(mode)_$(corner).log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/reports/final/$(mode)_$(corner).log; exit 1);))
	head -14 $(TOP_BUILD)/reports/final/*.txt

# ----------------------------------------------------------------------------
# Top ECO
# ----------------------------------------------------------------------------
# The last violations of the routed top are repaired on a copy of its final
# database, with its extracted parasitics, in the flow's variant eco. The
# final report and the GDS are then made again from that variant, and its
# files replace the top's final ones.
#
# Small clock buffers whose nets break the clock's slew limit may grow, as
# in the refit slice: on the mended netlist the tree left a BUFx8 driving
# five loads over 137 um of wire, and the flow read 111.7 ps at its output
# and 130.5 ps at its far load, against the SDC's 75.

TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/mfw_top/eco
TOP_ECO_ORFS    = $(TOP_ORFS) FLOW_VARIANT=eco TOP_LATE_REPAIR=1 ECO_SMALL_CLOCK_BUFFERS="2 3 4 4f 5 6f 8"

# Each round starts from the last final database and its own extraction.
# Cells that the legalizer moves in one round get new wires, whose slew the
# next round sees, so two rounds are run.
define top_eco_round
	cp $(1)/6_final.odb $(TOP_ECO_RESULTS)/6_eco_start.odb.new
	cp $(if $(3),$(3),$(1)/6_final.spef) $(TOP_ECO_RESULTS)/6_eco_start.spef.new
	mv $(TOP_ECO_RESULTS)/6_eco_start.odb.new $(TOP_ECO_RESULTS)/6_eco_start.odb
	mv $(TOP_ECO_RESULTS)/6_eco_start.spef.new $(TOP_ECO_RESULTS)/6_eco_start.spef
	$(TOP_ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco_$(2) \
	  ECO_SPEF=$(CURDIR)/$(TOP_ECO_RESULTS)/6_eco_start.spef ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=0 run
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) do-6_final.sdc do-6_report
endef

# A round in the shift mode repairs the scan paths' hold, which the two func
# rounds leave, and a slew round then repairs the slews that its own wires
# leave, as on the refit top. On the mended netlist the two func rounds left
# 6.5 ps of shift hold at three scan inputs of the log and three data nets
# detoured to 111 um of wire beside the register file.
define top_eco_shift_round
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_eco_start.odb
	cp $(TOP_ECO_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/6_eco_start.spef
	cp constraints/mfw_top_shift.sdc $(TOP_ECO_RESULTS)/6_eco_start.sdc
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco_$(1) \
	  LEVEL_SDC_FILE=$(CURDIR)/constraints/mfw_top_shift.sdc ECO_SPEF=$(CURDIR)/$(TOP_ECO_RESULTS)/6_eco_start.spef \
	  ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=0 run
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) do-6_final.sdc do-6_report
endef

# After the refit's start is kept (6_refit_start.odb, flow/refit.mk) come a
# branch round, two port rounds and a slew round.
#
# The branch round gives each long branch that the routed tree still has a
# twin driver (ECO_CLOCK_BRANCHES, flow/clock_branches.tcl), as the step
# after the tree does (clock_tree_post.tcl). From this round on a clock gate
# whose net breaks the clock's slew limit may grow, as in the refit top:
# a twin after the tree left an ICGx2 driving two BUFx10 at 93.3 ps.
#
# The port rounds repair the clk ports against budgets moved by the flat
# clock offset, the top's mean clock arrival less the flat mean, which flat
# timing of the database after the branch round gives
# (top_eco_flat_offset, ECO_FLAT_OFFSET in flow/eco_repair.tcl), and a
# margin of 10 ps for the clock reconvergence credit that flat timing does
# not give. The step after the tree aims the slices' registers at the top's
# mean, so the offset is what that aim and the later stages leave. Hold is
# repaired in these rounds to a margin of 3 ps, since the branch round can
# move the clock of whole subtrees after the shift round. Four hold cells
# from the repair after the tree stood on each slice output to a home agent,
# where the routed top alone read 72 to 77 ps of hold at the fast corner and
# flat timing about 91 ps, and the first port round takes such chains out
# (ECO_HOME_HOLD_BUFFERS). It also gives a clock gate whose gating check
# keeps less than the setup margin its clock one buffer later
# (ECO_GATING_SKEW). Both port rounds delay the clock nets of port registers
# that come more than 25 ps before the mean (ECO_PORT_SKEW): sign-off read
# the registers of one gated subtree up to 36.9 ps early against 35.7 in
# top-27. The refit top's port registers stayed within the limit at
# sign-off, and its rounds do not take this step.
TOP_ECO_FLAT_MARGIN = 10

# Flat timing, func mode, slow corner, of a top's ECO database with its
# slice, on the flow's own extraction of both: $(1) the ECO's results, $(2)
# the slice's netlist, $(3) its SPEF. The offset goes to $(1)/flat_offset.
define top_eco_flat_offset
	REPORT_MODE=func REPORT_CORNER=slow SDC_FILE=constraints/mfw_top_func.sdc \
	  TOP_NETLIST=$(1)/6_final.v SLICE_NETLIST=$(2) TOP_SPEF=$(1)/6_final.spef SLICE_SPEF=$(3) \
	  REPORT_FILE=$(1)/6_flat_offset.txt $(PNR) flow/flat_timing.tcl > $(1)/6_flat_offset.log 2>&1 \
	  || (tail -20 $(1)/6_flat_offset.log; exit 1)
	$(PYTHON) scripts/flat_offset.py $(1)/6_flat_offset.txt > $(1)/flat_offset
	echo "Flat clock offset: $$(cat $(1)/flat_offset) ps"
endef
TOP_ECO_PORT_SHIFTS = ECO_FLAT_OFFSET=$$(cat $(TOP_ECO_RESULTS)/flat_offset) ECO_FLAT_MARGIN=$(TOP_ECO_FLAT_MARGIN) \
                      ECO_HOLD_MARGIN=3
define top_eco_late_round
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_eco_start.odb
	cp $(TOP_ECO_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/6_eco_start.spef
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_eco_start.sdc
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco_$(1) \
	  ECO_SPEF=$(CURDIR)/$(TOP_ECO_RESULTS)/6_eco_start.spef ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=0 \
	  $(2) run
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) do-6_final.sdc do-6_report
endef

.PHONY: top-eco top-eco-signoff

top-eco:
	test -f $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_eco_start.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(call top_eco_round,$(TOP_RESULTS),1)
	$(call top_eco_round,$(TOP_ECO_RESULTS),2)
	$(call top_eco_shift_round,3)
	$(call top_eco_late_round,4,ECO_SLEW_ONLY=1)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_refit_start.odb
	$(call top_eco_late_round,5,ECO_SLEW_ONLY=1 ECO_CLOCK_BRANCHES=1 ECO_GROW_CLOCK_GATES=1)
	$(call top_eco_flat_offset,$(TOP_ECO_RESULTS),$(SLICE_BUILD)/final.v,$(SLICE_ECO_RESULTS)/6_final.spef)
	$(call top_eco_late_round,6,$(TOP_ECO_PORT_SHIFTS) ECO_SLEW_FIRST=1 ECO_HOME_HOLD_BUFFERS=1 ECO_GROW_CLOCK_GATES=1 \
	  ECO_GATING_SKEW=1 ECO_PORT_SKEW=1)
	$(call top_eco_late_round,7,$(TOP_ECO_PORT_SHIFTS) ECO_SLEW_FIRST=1 ECO_GROW_CLOCK_GATES=1 ECO_PORT_SKEW=1)
	$(call top_eco_late_round,8,ECO_SLEW_ONLY=1 ECO_GROW_CLOCK_GATES=1)
	$(TOP_ECO_ORFS) do-gds
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	$(PYTHON) scripts/gds_dates.py $(TOP_ECO_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	$(MAKE) $(addprefix -f ,$(MAKEFILE_LIST)) top-final-timing TOP_TIMING_RESULTS=$(TOP_ECO_RESULTS)
	DEF_FILE=$(TOP_BUILD)/final.def IMAGE_FILE=runs/mfw_top_route.png BLOCK_LEFS=$(TOP_SLICE_VIEWS)/mfw_slice.lef \
	  $(PICTURE) flow/picture.tcl
	DEF_FILE=$(TOP_BUILD)/final.def IMAGE_FILE=runs/mfw_top_small.png IMAGE_WIDTH=360 \
	  BLOCK_LEFS=$(TOP_SLICE_VIEWS)/mfw_slice.lef $(PICTURE) flow/picture.tcl

# One more round with sign-off's own extraction of the top, which read slews
# up to 16% above the flow's. It starts from the ECO's database, which that
# sign-off run checked.
TOP_SIGNOFF_SPEF = build/signoff_top/parasitics/SS.spef

top-eco-signoff:
	test -f $(TOP_ECO_RESULTS)/6_final.odb
	test -f $(TOP_SIGNOFF_SPEF)
	$(call top_eco_round,$(TOP_ECO_RESULTS),3,$(TOP_SIGNOFF_SPEF))
	$(TOP_ECO_ORFS) do-gds
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	$(PYTHON) scripts/gds_dates.py $(TOP_ECO_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	$(MAKE) $(addprefix -f ,$(MAKEFILE_LIST)) top-final-timing TOP_TIMING_RESULTS=$(TOP_ECO_RESULTS)
	DEF_FILE=$(TOP_BUILD)/final.def IMAGE_FILE=runs/mfw_top_route.png BLOCK_LEFS=$(TOP_SLICE_VIEWS)/mfw_slice.lef \
	  $(PICTURE) flow/picture.tcl

