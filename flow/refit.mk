# ============================================================================
# refit.mk : both levels laid out again in the shortened outline
# ============================================================================
# Needs tools/flow.mk for ORFS and PNR, flow/flow.mk for the base levels'
# folders, their timing targets and the ECO round, and the Makefile for the
# sign-off command, the cell LEFs and the flat timing's modes and corners.

# Each level starts from its base's final netlist, without its buffers and
# clock tree, so that its logic stays the base's, and takes its pins from the
# base's final DEF. Nothing here synthesizes.

REFIT_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST))

# ----------------------------------------------------------------------------
# Refit slice
# ----------------------------------------------------------------------------

REFIT_SLICE_BUILD   = build/mfw_slice_refit
REFIT_SLICE_ORFS    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mfw_slice_refit/config.mk WORK_HOME=$(CURDIR)/$(REFIT_SLICE_BUILD)
REFIT_SLICE_RESULTS = $(REFIT_SLICE_BUILD)/results/asap7/mfw_slice/base
REFIT_SLICE_VIEWS   = $(REFIT_SLICE_BUILD)/final_views
REFIT_SLICE_ECO_RESULTS = $(REFIT_SLICE_BUILD)/results/asap7/mfw_slice/eco

# Home-agent output budgets of the refit slice, from flat timing of the
# refit (scripts/home_budget.py, make home-budget-refit). The slice's own
# 400 ps on these outputs leaves the top 30 ps and counts from the slice's
# own mean clock arrival; flat timing counts from the flat mean and times the
# top's part as routed, and release 1.2 read -12.8 ps flat on ha5_hdr[30],
# where the slice alone kept +15.0 ps. The slice's ECO repairs against the
# budgets, and its sign-off reads them after its own constraints.
REFIT_SLICE_HOME_SDC = constraints/mfw_slice_refit_home.sdc
REFIT_HOME_BUDGETS  ?= 1

.PHONY: refit-slice-netlist refit-slice-place refit-slice-cts refit-slice-grt refit-slice-route \
        refit-slice-final refit-slice-eco refit-slice-views refit-slice-routed

# The base slice's routed database before its ECO, whose one change is the
# size of a clock gate of its tree, which the refit lays out again.
refit-slice-netlist:
	test -f $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(REFIT_SLICE_BUILD)
	BASE_ODB=$(SLICE_RESULTS)/6_final.odb NETLIST_FILE=$(REFIT_SLICE_BUILD)/netlist.v \
	  $(PNR) flow/refit_netlist.tcl > $(REFIT_SLICE_BUILD)/netlist.log 2>&1 \
	  || (tail -20 $(REFIT_SLICE_BUILD)/netlist.log; exit 1)
	grep "Refit netlist" $(REFIT_SLICE_BUILD)/netlist.log

refit-slice-place: refit-slice-netlist
	test -f $(SLICE_BUILD)/final.def
	$(REFIT_SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	$(REFIT_SLICE_ORFS) 2_floorplan.odb.def
	cp $(REFIT_SLICE_RESULTS)/2_floorplan.odb.def $(REFIT_SLICE_BUILD)/floorplan.def
	$(REFIT_SLICE_ORFS) do-place
	$(REFIT_SLICE_ORFS) 3_place.odb.def
	cp $(REFIT_SLICE_RESULTS)/3_place.odb.def $(REFIT_SLICE_BUILD)/place.def
	LEVEL_DIR=flow/mfw_slice ODB_FILE=$(REFIT_SLICE_RESULTS)/3_place.odb REPORT_DIR=$(REFIT_SLICE_BUILD)/reports \
	  SDC_FILE=constraints/mfw_slice_func.sdc $(PNR) flow/report_timing.tcl
	DEF_FILE=$(REFIT_SLICE_BUILD)/place.def IMAGE_FILE=$(REFIT_SLICE_BUILD)/place.png $(PICTURE) flow/picture.tcl

refit-slice-cts:
	test -f $(REFIT_SLICE_RESULTS)/3_place.odb
	$(REFIT_SLICE_ORFS) do-cts
	$(REFIT_SLICE_ORFS) 4_cts.odb.def
	cp $(REFIT_SLICE_RESULTS)/4_cts.odb.def $(REFIT_SLICE_BUILD)/cts.def

refit-slice-grt:
	test -f $(REFIT_SLICE_RESULTS)/4_cts.odb
	$(REFIT_SLICE_ORFS) SLICE_LATE_REPAIR=1 do-grt

refit-slice-route:
	test -f $(REFIT_SLICE_RESULTS)/5_1_grt.odb
	$(REFIT_SLICE_ORFS) SLICE_LATE_REPAIR=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

refit-slice-final:
	test -f $(REFIT_SLICE_RESULTS)/5_route.odb
	$(REFIT_SLICE_ORFS) do-finish
	$(REFIT_SLICE_ORFS) do-gds
	cp $(REFIT_SLICE_RESULTS)/6_final.def $(REFIT_SLICE_BUILD)/final.def
	$(PYTHON) scripts/gds_dates.py $(REFIT_SLICE_RESULTS)/6_final.gds $(REFIT_SLICE_BUILD)/final.gds
	cp $(REFIT_SLICE_RESULTS)/6_final.v $(REFIT_SLICE_BUILD)/final.v
	$(REFIT_MAKE) slice-final-timing SLICE_BUILD=$(REFIT_SLICE_BUILD)
	DEF_FILE=$(REFIT_SLICE_BUILD)/final.def IMAGE_FILE=$(REFIT_SLICE_BUILD)/route.png $(PICTURE) flow/picture.tcl

# One round of the top's ECO on a copy of the final database, in the
# variant eco, whose files then replace the final ones. The refit slice's
# repairs after the tree rebuffered the test_mode net, which case analysis
# holds and this timer then gives no slew, and sign-off read 154.9 ps at a
# clock gate's SE pin. The round repairs that net with the case analysis
# lifted. Held to the base's logic, the tree also left a BUFx5 leaf driving
# 11 registers over 33 um at 83.5 ps, against 75, so the round may also grow
# small clock buffers whose nets break the limit. The round also repairs
# against the home-agent budgets (REFIT_HOME_BUDGETS=1, the default).
refit-slice-eco: TOP_ECO_RESULTS = $(REFIT_SLICE_ECO_RESULTS)
refit-slice-eco: TOP_ECO_ORFS    = $(REFIT_SLICE_ORFS) FLOW_VARIANT=eco SLICE_LATE_REPAIR=1 \
                                  ECO_SMALL_CLOCK_BUFFERS="2 3 4 4f 5 6f 8" \
                                  $(if $(filter 1,$(REFIT_HOME_BUDGETS)),ECO_EXTRA_SDC_FILES=$(CURDIR)/$(REFIT_SLICE_HOME_SDC))
refit-slice-eco:
	test -f $(REFIT_SLICE_RESULTS)/6_final.odb
	mkdir -p $(REFIT_SLICE_ECO_RESULTS)
	rm -f $(REFIT_SLICE_ECO_RESULTS)/6_1_fill.odb
	cp $(REFIT_SLICE_RESULTS)/6_final.sdc $(REFIT_SLICE_ECO_RESULTS)/6_eco_start.sdc
	cp $(REFIT_SLICE_RESULTS)/5_route.sdc $(REFIT_SLICE_ECO_RESULTS)/5_route.sdc
	cp $(REFIT_SLICE_RESULTS)/6_final.sdc $(REFIT_SLICE_ECO_RESULTS)/6_1_fill.sdc
	$(call top_eco_round,$(REFIT_SLICE_RESULTS),1)
	$(TOP_ECO_ORFS) do-gds
	cp $(REFIT_SLICE_ECO_RESULTS)/6_final.def $(REFIT_SLICE_BUILD)/final.def
	$(PYTHON) scripts/gds_dates.py $(REFIT_SLICE_ECO_RESULTS)/6_final.gds $(REFIT_SLICE_BUILD)/final.gds
	cp $(REFIT_SLICE_ECO_RESULTS)/6_final.v $(REFIT_SLICE_BUILD)/final.v
	$(REFIT_MAKE) slice-final-timing SLICE_BUILD=$(REFIT_SLICE_BUILD) SLICE_ROUTE_RESULTS=$(REFIT_SLICE_ECO_RESULTS) \
	  $(if $(filter 1,$(REFIT_HOME_BUDGETS)),SLICE_EXTRA_SDC_func=$(REFIT_SLICE_HOME_SDC))
	DEF_FILE=$(REFIT_SLICE_BUILD)/final.def IMAGE_FILE=$(REFIT_SLICE_BUILD)/route.png $(PICTURE) flow/picture.tcl

# One session for each corner, as for the base slice, from the ECO's database
refit-slice-views:
	$(REFIT_MAKE) slice-final-views SLICE_BUILD=$(REFIT_SLICE_BUILD)

refit-slice-routed:
	$(REFIT_MAKE) refit-slice-place
	$(REFIT_MAKE) refit-slice-cts refit-slice-grt refit-slice-route refit-slice-final refit-slice-eco \
	  refit-slice-views

# ----------------------------------------------------------------------------
# Refit top
# ----------------------------------------------------------------------------
# Built on the refit slice's routed views and GDS.

REFIT_TOP_BUILD       = build/mfw_top_refit
REFIT_TOP_ORFS        = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mfw_top_refit/config.mk WORK_HOME=$(CURDIR)/$(REFIT_TOP_BUILD)
REFIT_TOP_RESULTS     = $(REFIT_TOP_BUILD)/results/asap7/mfw_top/base
REFIT_TOP_ECO_RESULTS = $(REFIT_TOP_BUILD)/results/asap7/mfw_top/eco
REFIT_TOP_TIMING      = $(REFIT_MAKE) top-final-timing TOP_BUILD=$(REFIT_TOP_BUILD) \
                        TOP_BLOCK_VIEWS=$(CURDIR)/$(REFIT_SLICE_VIEWS)/mfw_slice_CORNER.lib
REFIT_TOP_PICTURE     = BLOCK_LEFS=$(REFIT_SLICE_VIEWS)/mfw_slice.lef $(PICTURE) flow/picture.tcl

.PHONY: refit-top-netlist refit-top-place refit-top-cts refit-top-grt refit-top-route refit-top-final \
        refit-top-eco refit-top-routed

# The refit top starts from the base top's ECO database before its port
# rounds (6_refit_start.odb), which repair the base's own paths to its ports
# and have rounds of their own in the refit. Its logic is the base's final
# logic but for sizes and buffers. The refit's tree follows small changes
# of the netlist: on the netlist after the base's first port rounds
# (refit-top-20) it read 137 ps of clock slew and -21.3 ps of setup, where
# the netlist before them gave refit-top-19.
refit-top-netlist:
	test -f $(TOP_BUILD)/results/asap7/mfw_top/eco/6_refit_start.odb
	mkdir -p $(REFIT_TOP_BUILD)
	BASE_ODB=$(TOP_BUILD)/results/asap7/mfw_top/eco/6_refit_start.odb NETLIST_FILE=$(REFIT_TOP_BUILD)/netlist.v \
	  $(PNR) flow/refit_netlist.tcl > $(REFIT_TOP_BUILD)/netlist.log 2>&1 \
	  || (tail -20 $(REFIT_TOP_BUILD)/netlist.log; exit 1)
	grep "Refit netlist" $(REFIT_TOP_BUILD)/netlist.log

refit-top-place: refit-top-netlist
	test -f $(TOP_BUILD)/final.def
	test -f $(REFIT_SLICE_VIEWS)/mfw_slice.lef
	$(REFIT_TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	$(REFIT_TOP_ORFS) 2_floorplan.odb.def
	cp $(REFIT_TOP_RESULTS)/2_floorplan.odb.def $(REFIT_TOP_BUILD)/floorplan.def
	$(REFIT_TOP_ORFS) do-place
	$(REFIT_TOP_ORFS) 3_place.odb.def
	cp $(REFIT_TOP_RESULTS)/3_place.odb.def $(REFIT_TOP_BUILD)/place.def
	LEVEL_DIR=flow/mfw_top ODB_FILE=$(REFIT_TOP_RESULTS)/3_place.odb REPORT_DIR=$(REFIT_TOP_BUILD)/reports \
	  SDC_FILE=constraints/mfw_top_func.sdc BLOCK_LIBS=$(REFIT_SLICE_VIEWS)/mfw_slice_slow.lib \
	  $(PNR) flow/report_timing.tcl
	DEF_FILE=$(REFIT_TOP_BUILD)/place.def IMAGE_FILE=$(REFIT_TOP_BUILD)/place.png $(REFIT_TOP_PICTURE)

refit-top-cts:
	test -f $(REFIT_TOP_RESULTS)/3_place.odb
	$(REFIT_TOP_ORFS) do-cts
	$(REFIT_TOP_ORFS) 4_cts.odb.def
	cp $(REFIT_TOP_RESULTS)/4_cts.odb.def $(REFIT_TOP_BUILD)/cts.def

refit-top-grt:
	test -f $(REFIT_TOP_RESULTS)/4_cts.odb
	$(REFIT_TOP_ORFS) TOP_LATE_REPAIR=1 do-grt

refit-top-route:
	test -f $(REFIT_TOP_RESULTS)/5_1_grt.odb
	$(REFIT_TOP_ORFS) TOP_LATE_REPAIR=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

refit-top-final:
	test -f $(REFIT_TOP_RESULTS)/5_route.odb
	$(REFIT_TOP_ORFS) do-finish
	$(REFIT_TOP_ORFS) do-gds
	cp $(REFIT_TOP_RESULTS)/6_final.def $(REFIT_TOP_BUILD)/final.def
	$(PYTHON) scripts/gds_dates.py $(REFIT_TOP_RESULTS)/6_final.gds $(REFIT_TOP_BUILD)/final.gds
	cp $(REFIT_TOP_RESULTS)/6_final.v $(REFIT_TOP_BUILD)/final.v
	$(REFIT_TOP_TIMING)
	DEF_FILE=$(REFIT_TOP_BUILD)/final.def IMAGE_FILE=$(REFIT_TOP_BUILD)/route.png $(REFIT_TOP_PICTURE)

# Two rounds of the base top's ECO on a copy of the final database, in the
# variant eco, whose files then replace the final ones. Held to the base's
# logic, the refit's clock gates are not copied, and one ICGx2 drove five
# leaf buffers over 45 um at 82.5 ps against 75, so the rounds may grow a
# clock gate whose net breaks the limit. A third round repairs
# hold in the shift mode, whose constraints it starts from. The refit's scan
# chains, stitched by location in a shorter band, link an AXI register to a
# log register, whose clocks part at the test clock mux in shift, and the
# routed top read -7.4 ps of hold there at the fast corner.
#
# A detour round follows (ECO_CLOCK_DETOURS): a clock buffer whose one load
# is a slice's clock pin, and whose net the router took far round, stands
# beside that pin. In refit-top-10 the net to u_slice6's clock pin ran 75 um
# for a span of 24 um, and flat timing read -15.4 ps on that slice's
# outputs. The same round splits the long branches that the split before
# global route leaves (ECO_CLOCK_BRANCHES, flow/clock_branches.tcl): in
# release 1.2 a level-4 driver that was a BUFx12 before global route, and
# that the ECO grew, had loads 95 and 105 um away, and flat timing read
# 76.7 ps at the far one. Nothing is repaired in that round. Two port rounds
# then repair the clk ports against budgets moved by the flat clock offset
# of the database after it, as on the base top (top_eco_flat_offset,
# flow/flow.mk), and the first also gives a clock gate whose gating check
# keeps less than the setup margin its clock one buffer later
# (ECO_GATING_SKEW). The second repairs the timing that the first one's
# wires leave.
#
# Two slew rounds follow, from the func constraints, which leave timing as
# it is. The wires that a round routes again can take a detour: in the
# release's refit top the shift round left a net of 164.6 um from a slice
# output to a buffer 31 um away, at 290.7 ps against 150 at sign-off, and
# in refit-top-10 it left a register output at 312.6 ps. The first slew
# round repairs such a net, and the second any that the first leaves. A
# round that finds no slew over the limit routes no net again.
define refit_top_late_round
	cp $(REFIT_TOP_ECO_RESULTS)/6_final.odb $(REFIT_TOP_ECO_RESULTS)/6_eco_start.odb
	cp $(REFIT_TOP_ECO_RESULTS)/6_final.spef $(REFIT_TOP_ECO_RESULTS)/6_eco_start.spef
	cp $(REFIT_TOP_RESULTS)/6_final.sdc $(REFIT_TOP_ECO_RESULTS)/6_eco_start.sdc
	rm -f $(REFIT_TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco_$(1) \
	  ECO_SPEF=$(CURDIR)/$(REFIT_TOP_ECO_RESULTS)/6_eco_start.spef ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=0 \
	  $(2) run
	test -f $(REFIT_TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) do-6_final.sdc do-6_report
endef

refit-top-eco: TOP_ECO_RESULTS = $(REFIT_TOP_ECO_RESULTS)
refit-top-eco: TOP_ECO_ORFS    = $(REFIT_TOP_ORFS) FLOW_VARIANT=eco TOP_LATE_REPAIR=1 ECO_GROW_CLOCK_GATES=1
refit-top-eco:
	test -f $(REFIT_TOP_RESULTS)/6_final.odb
	mkdir -p $(REFIT_TOP_ECO_RESULTS)
	rm -f $(REFIT_TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(REFIT_TOP_RESULTS)/6_final.sdc $(REFIT_TOP_ECO_RESULTS)/6_eco_start.sdc
	cp $(REFIT_TOP_RESULTS)/5_route.sdc $(REFIT_TOP_ECO_RESULTS)/5_route.sdc
	cp $(REFIT_TOP_RESULTS)/6_final.sdc $(REFIT_TOP_ECO_RESULTS)/6_1_fill.sdc
	$(call top_eco_round,$(REFIT_TOP_RESULTS),1)
	$(call top_eco_round,$(REFIT_TOP_ECO_RESULTS),2)
	cp $(REFIT_TOP_ECO_RESULTS)/6_final.odb $(REFIT_TOP_ECO_RESULTS)/6_eco_start.odb
	cp $(REFIT_TOP_ECO_RESULTS)/6_final.spef $(REFIT_TOP_ECO_RESULTS)/6_eco_start.spef
	cp constraints/mfw_top_shift.sdc $(REFIT_TOP_ECO_RESULTS)/6_eco_start.sdc
	rm -f $(REFIT_TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco_3 \
	  LEVEL_SDC_FILE=$(CURDIR)/constraints/mfw_top_shift.sdc ECO_SPEF=$(CURDIR)/$(REFIT_TOP_ECO_RESULTS)/6_eco_start.spef \
	  ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=0 run
	test -f $(REFIT_TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) do-6_final.sdc do-6_report
	$(call refit_top_late_round,4,ECO_SLEW_ONLY=1 ECO_CLOCK_DETOURS=1 ECO_CLOCK_BRANCHES=1)
	$(call top_eco_flat_offset,$(REFIT_TOP_ECO_RESULTS),$(REFIT_SLICE_BUILD)/final.v,$(REFIT_SLICE_ECO_RESULTS)/6_final.spef)
	$(call refit_top_late_round,5,$(TOP_ECO_PORT_SHIFTS) ECO_SLEW_FIRST=1 ECO_GATING_SKEW=1)
	$(call refit_top_late_round,6,$(TOP_ECO_PORT_SHIFTS) ECO_SLEW_FIRST=1)
	$(call refit_top_late_round,7,ECO_SLEW_ONLY=1)
	$(call refit_top_late_round,8,ECO_SLEW_ONLY=1)
	$(TOP_ECO_ORFS) do-gds
	cp $(REFIT_TOP_ECO_RESULTS)/6_final.def $(REFIT_TOP_BUILD)/final.def
	$(PYTHON) scripts/gds_dates.py $(REFIT_TOP_ECO_RESULTS)/6_final.gds $(REFIT_TOP_BUILD)/final.gds
	cp $(REFIT_TOP_ECO_RESULTS)/6_final.v $(REFIT_TOP_BUILD)/final.v
	$(REFIT_TOP_TIMING) TOP_TIMING_RESULTS=$(REFIT_TOP_ECO_RESULTS)
	DEF_FILE=$(REFIT_TOP_BUILD)/final.def IMAGE_FILE=$(REFIT_TOP_BUILD)/route.png $(REFIT_TOP_PICTURE)

refit-top-routed: refit-slice-routed
	$(REFIT_MAKE) refit-top-place
	$(REFIT_MAKE) refit-top-cts refit-top-grt refit-top-route refit-top-final refit-top-eco

# ----------------------------------------------------------------------------
# Refit top feed points
# ----------------------------------------------------------------------------
# The base's lattice rule over the refit die. The parent's bump pitch stays
# as it is when the outline shrinks, so the lattice keeps the base's 10
# columns and loses the row that the south strip takes, 12 rows in place of
# 13.

.PHONY: power-sources-top-refit

power-sources-top-refit:
	$(PYTHON) scripts/power_sources.py $(REFIT_TOP_BUILD)/final.def --columns 10 --rows 12 --pad 16 \
	  --update signoff/mfw_top_refit.toml

# ----------------------------------------------------------------------------
# Refit sign-off
# ----------------------------------------------------------------------------
# Each level's whole run keeps its outputs in its own folder, and its verdict
# in runs/, as the base levels' runs do.

SIGNOFF_SLICE_REFIT = build/signoff_slice_refit
SIGNOFF_TOP_REFIT   = build/signoff_top_refit

.PHONY: signoff-slice-refit signoff-top-refit

signoff-slice-refit:
	set -o pipefail; $(SIGNOFF) run signoff/mfw_slice_refit.toml -j $(SIGNOFF_JOBS_ALONE) --record --out $(SIGNOFF_SLICE_REFIT) \
	  | tee $(SIGNOFF_SLICE_REFIT).log; status=$$?; \
	  $(SIGNOFF_EXCERPT) $(SIGNOFF_SLICE_REFIT).log > runs/signoff_mfw_slice_refit.txt; exit $$status

signoff-top-refit:
	set -o pipefail; $(SIGNOFF) run signoff/mfw_top_refit.toml -j $(SIGNOFF_JOBS_ALONE) --record --out $(SIGNOFF_TOP_REFIT) \
	  | tee $(SIGNOFF_TOP_REFIT).log; status=$$?; \
	  $(SIGNOFF_EXCERPT) $(SIGNOFF_TOP_REFIT).log > runs/signoff_mfw_top_refit.txt; exit $$status

# ----------------------------------------------------------------------------
# Refit own checks
# ----------------------------------------------------------------------------
# The base levels' checks on the refit's databases and sign-off outputs.
# Every figure is judged under a pending key of the refit's own. Scan shift
# and the four-state run judge no figure, so they take no key.

REFIT_CHECKS        = build/refit_checks
REFIT_SLICE_NETLIST = $(SIGNOFF_SLICE_REFIT)/layout/final.v
REFIT_TOP_NETLIST   = $(SIGNOFF_TOP_REFIT)/layout/final.v
REFIT_SLICE_LEF     = $(REFIT_SLICE_VIEWS)/mfw_slice.lef

.PHONY: own-checks-refit pins-refit scan-slice-refit scan-top-refit xcheck-slice-refit xcheck-top-refit \
        flat-timing-refit slvt-slice-refit slvt-top-refit utilization-slice-refit utilization-top-refit \
        channels-top-refit idle-power-block-refit

own-checks-refit:
	$(MAKE) -k $(REFIT_OWN_CHECKS)

# West, north and east pins in the frame of the north edge, south pins in
# order, and at least 6% of the height removed
pins-refit:
	$(PYTHON) scripts/check_pins.py $(TOP_BUILD)/final.def $(REFIT_TOP_BUILD)/final.def --share 0.06 \
	  --key top_refit

scan-slice-refit:
	sh tools/scan_shift.sh --level slice --netlist $(REFIT_SLICE_NETLIST) --work $(REFIT_CHECKS)/scan_shift/slice

scan-top-refit:
	sh tools/scan_shift.sh --level top --netlist $(REFIT_TOP_NETLIST) --block $(REFIT_SLICE_NETLIST) \
	  --work $(REFIT_CHECKS)/scan_shift/top

xcheck-slice-refit:
	sh tools/xcheck.sh --level slice --netlist $(REFIT_SLICE_NETLIST) --work $(REFIT_CHECKS)/xcheck/slice

xcheck-top-refit:
	sh tools/xcheck.sh --level top --netlist $(REFIT_TOP_NETLIST) --block $(REFIT_SLICE_NETLIST) \
	  --work $(REFIT_CHECKS)/xcheck/top

flat-timing-refit:
	$(foreach corner,$(FLAT_CORNERS),test -f $(SIGNOFF_TOP_REFIT)/parasitics/$(call FLAT_SPEF,$(corner)).spef && \
	  test -f $(SIGNOFF_SLICE_REFIT)/parasitics/$(call FLAT_SPEF,$(corner)).spef && ) true
	mkdir -p $(REFIT_CHECKS)/flat
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  REPORT_MODE=$(mode) REPORT_CORNER=$(corner) SDC_FILE=constraints/mfw_top_$(mode).sdc \
	  TOP_NETLIST=$(REFIT_TOP_NETLIST) SLICE_NETLIST=$(REFIT_SLICE_NETLIST) \
	  TOP_SPEF=$(SIGNOFF_TOP_REFIT)/parasitics/$(call FLAT_SPEF,$(corner)).spef \
	  SLICE_SPEF=$(SIGNOFF_SLICE_REFIT)/parasitics/$(call FLAT_SPEF,$(corner)).spef \
	  REPORT_FILE=$(REFIT_CHECKS)/flat/$(mode)_$(corner).txt \
	  $(PNR) flow/flat_timing.tcl > $(REFIT_CHECKS)/flat/$(mode)_$(corner).log 2>&1 && )) true
	$(PYTHON) scripts/check_flat.py $(REFIT_CHECKS)/flat --key flat_refit

slvt-slice-refit:
	$(PYTHON) scripts/check_slvt.py $(REFIT_SLICE_BUILD)/final.def --key slice_refit_final \
	  $(addprefix --lef ,$(CELL_LEFS))

slvt-top-refit:
	$(PYTHON) scripts/check_slvt.py $(REFIT_TOP_BUILD)/final.def --key top_refit_final \
	  $(addprefix --lef ,$(CELL_LEFS) $(REFIT_SLICE_LEF))

# The refit lets the starting utilization rise from 60% to at most 64%.
utilization-slice-refit:
	$(PYTHON) scripts/check_utilization.py $(REFIT_SLICE_BUILD)/floorplan.def --basis core --min-percent 59 \
	  --max-percent 64 --key slice_refit_start $(addprefix --lef ,$(CELL_LEFS))

utilization-top-refit:
	$(PYTHON) scripts/check_utilization.py $(REFIT_TOP_BUILD)/floorplan.def --basis own --min-percent 59 \
	  --max-percent 64 --key top_refit_start $(addprefix --lef ,$(CELL_LEFS) $(REFIT_SLICE_LEF))

channels-top-refit:
	$(PYTHON) scripts/check_channels.py $(REFIT_TOP_BUILD)/place.def --lef $(REFIT_SLICE_LEF) \
	  --base-def $(TOP_BUILD)/place.def --base-lef $(SLICE_LEF) --key top_refit_place

# Both refit levels under the bench's idle and workload runs, from the
# refit's sign-off outputs
idle-power-block-refit:
	$(MAKE) idle-power-block BLOCK_POWER=$(REFIT_CHECKS)/block_power \
	  BLOCK_TOP_NETLIST=$(REFIT_TOP_NETLIST) BLOCK_SLICE_NETLIST=$(REFIT_SLICE_NETLIST) \
	  BLOCK_TOP_SPEF=$(SIGNOFF_TOP_REFIT)/parasitics/TT.spef \
	  BLOCK_SLICE_SPEF=$(SIGNOFF_SLICE_REFIT)/parasitics/TT.spef BLOCK_POWER_KEY=block_refit_final

# ----------------------------------------------------------------------------
# Steps of make signoff
# ----------------------------------------------------------------------------
# The routed refit top builds its slice first. Its sign-off runs follow the
# base levels', and its own checks the base's.

REFIT_BUILDS     = refit-top-routed
REFIT_RUNS       = signoff-slice-refit signoff-top-refit
REFIT_OWN_CHECKS = pins-refit scan-slice-refit scan-top-refit xcheck-slice-refit xcheck-top-refit \
                   flat-timing-refit slvt-slice-refit slvt-top-refit utilization-slice-refit \
                   utilization-top-refit channels-top-refit idle-power-block-refit

# ----------------------------------------------------------------------------
# Refit slice home-agent budgets
# ----------------------------------------------------------------------------
# home-budget-tables-refit reads the whole runs of both refit levels: flat
# timing of every slice copy's home-agent outputs (func, slow) and the slice
# alone against its own 400 ps, into build/home_budget. home-budget-refit
# writes the budgets from the tables kept in runs/home_budget, which the
# committed constraints were generated from; those tables come from the
# layouts of release 1.2 (make signoff at 4e62390), before the budgets, so
# tables read from a layout repaired against them give other budgets.

HOME_BUDGET_BUILD = build/home_budget
HOME_BUDGET_FLAT  = runs/home_budget/refit_4e62390_flat_ports.txt
HOME_BUDGET_ALONE = runs/home_budget/refit_slice_4e62390_alone.txt

.PHONY: home-budget-tables-refit home-budget-refit

home-budget-tables-refit:
	test -f $(SIGNOFF_TOP_REFIT)/parasitics/SS.spef
	test -f $(SIGNOFF_SLICE_REFIT)/parasitics/SS.spef
	mkdir -p $(HOME_BUDGET_BUILD)
	REPORT_MODE=func REPORT_CORNER=slow SDC_FILE=constraints/mfw_top_func.sdc \
	  TOP_NETLIST=$(REFIT_TOP_NETLIST) SLICE_NETLIST=$(REFIT_SLICE_NETLIST) \
	  TOP_SPEF=$(SIGNOFF_TOP_REFIT)/parasitics/SS.spef SLICE_SPEF=$(SIGNOFF_SLICE_REFIT)/parasitics/SS.spef \
	  REPORT_FILE=$(HOME_BUDGET_BUILD)/flat_func_slow.txt HOME_TABLE_FILE=$(HOME_BUDGET_BUILD)/flat_copies.txt \
	  $(PNR) flow/flat_timing.tcl > $(HOME_BUDGET_BUILD)/flat.log 2>&1 || (tail -20 $(HOME_BUDGET_BUILD)/flat.log; exit 1)
	mv $(HOME_BUDGET_BUILD)/flat_copies.txt.ports $(HOME_BUDGET_BUILD)/flat_ports.txt
	SLICE_NETLIST=$(REFIT_SLICE_NETLIST) SLICE_SPEF=$(SIGNOFF_SLICE_REFIT)/parasitics/SS.spef \
	  SDC_FILES=constraints/mfw_slice_func.sdc HOME_ALONE_FILE=$(HOME_BUDGET_BUILD)/slice_alone.txt \
	  $(PNR) flow/slice_home_timing.tcl > $(HOME_BUDGET_BUILD)/alone.log 2>&1 || (tail -20 $(HOME_BUDGET_BUILD)/alone.log; exit 1)
	SLICE_NETLIST=$(REFIT_SLICE_NETLIST) SLICE_SPEF=$(SIGNOFF_SLICE_REFIT)/parasitics/SS.spef \
	  SDC_FILES="constraints/mfw_slice_func.sdc $(REFIT_SLICE_HOME_SDC)" HOME_ALONE_FILE=$(HOME_BUDGET_BUILD)/slice_budgets.txt \
	  $(PNR) flow/slice_home_timing.tcl > $(HOME_BUDGET_BUILD)/budgets.log 2>&1 || (tail -20 $(HOME_BUDGET_BUILD)/budgets.log; exit 1)
	head -12 $(HOME_BUDGET_BUILD)/flat_copies.txt
	tail -n 2 $(HOME_BUDGET_BUILD)/slice_alone.txt $(HOME_BUDGET_BUILD)/slice_budgets.txt

home-budget-refit:
	$(PYTHON) scripts/home_budget.py --alone $(HOME_BUDGET_ALONE) --flat $(HOME_BUDGET_FLAT) -o $(REFIT_SLICE_HOME_SDC)

# ----------------------------------------------------------------------------
# GDS reproducibility
# ----------------------------------------------------------------------------
# The refit slice's final DEF is streamed twice, in the variant repro beside
# the ECO's (so that the technology file finds the LEFs as in the flow), and
# then once more with one component moved by one site. With the dates fixed
# (scripts/gds_dates.py), the first two must be the same file and the third
# another. The record goes to runs/gds_repro.txt.

GDS_REPRO         = build/gds_repro
GDS_REPRO_RESULTS = $(REFIT_SLICE_BUILD)/results/asap7/mfw_slice/repro
GDS_REPRO_ORFS    = $(REFIT_SLICE_ORFS) FLOW_VARIANT=repro

.PHONY: gds-repro

gds-repro:
	test -f $(REFIT_SLICE_ECO_RESULTS)/6_final.def
	rm -rf $(GDS_REPRO) $(GDS_REPRO_RESULTS) $(REFIT_SLICE_BUILD)/logs/asap7/mfw_slice/repro
	mkdir -p $(GDS_REPRO) $(GDS_REPRO_RESULTS) $(REFIT_SLICE_BUILD)/logs/asap7/mfw_slice/repro
	cp $(REFIT_SLICE_ECO_RESULTS)/6_final.def $(GDS_REPRO_RESULTS)/6_final.def
	$(GDS_REPRO_ORFS) do-klayout_tech do-klayout do-klayout_wrap
	$(GDS_REPRO_ORFS) do-gds-merged
	cp $(GDS_REPRO_RESULTS)/6_1_merged.gds $(GDS_REPRO)/first.raw.gds
	sleep 2
	$(GDS_REPRO_ORFS) do-gds-merged
	cp $(GDS_REPRO_RESULTS)/6_1_merged.gds $(GDS_REPRO)/second.raw.gds
	$(PYTHON) scripts/def_nudge.py $(REFIT_SLICE_ECO_RESULTS)/6_final.def $(GDS_REPRO_RESULTS)/6_final.def
	$(GDS_REPRO_ORFS) do-gds-merged
	cp $(GDS_REPRO_RESULTS)/6_1_merged.gds $(GDS_REPRO)/changed.raw.gds
	$(foreach name,first second changed,$(PYTHON) scripts/gds_dates.py $(GDS_REPRO)/$(name).raw.gds $(GDS_REPRO)/$(name).gds && ) true
	$(PYTHON) scripts/gds_repro.py $(GDS_REPRO) > runs/gds_repro.txt; status=$$?; cat runs/gds_repro.txt; exit $$status
