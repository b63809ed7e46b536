# ============================================================================
# refit.mk : both levels laid out again in the shortened outline
# ============================================================================
# Needs tools/flow.mk for ORFS and PNR, and flow/flow.mk for the base levels'
# folders, their timing targets and the ECO round.

# Each level starts from its base's synthesized netlist, which stays frozen,
# and takes its pins from the base's final DEF. Nothing here synthesizes.

REFIT_MAKE = $(MAKE) $(addprefix -f ,$(MAKEFILE_LIST))

# ----------------------------------------------------------------------------
# Refit slice
# ----------------------------------------------------------------------------

REFIT_SLICE_BUILD   = build/mfw_slice_refit
REFIT_SLICE_ORFS    = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mfw_slice_refit/config.mk WORK_HOME=$(CURDIR)/$(REFIT_SLICE_BUILD)
REFIT_SLICE_RESULTS = $(REFIT_SLICE_BUILD)/results/asap7/mfw_slice/base
REFIT_SLICE_VIEWS   = $(REFIT_SLICE_BUILD)/final_views

.PHONY: refit-slice-place refit-slice-cts refit-slice-grt refit-slice-route refit-slice-final \
        refit-slice-views refit-slice-routed

refit-slice-place:
	test -f $(SLICE_BUILD)/synth.v
	test -f $(SLICE_BUILD)/final.def
	mkdir -p $(REFIT_SLICE_BUILD)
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
	cp $(REFIT_SLICE_RESULTS)/6_final.gds $(REFIT_SLICE_BUILD)/final.gds
	cp $(REFIT_SLICE_RESULTS)/6_final.v $(REFIT_SLICE_BUILD)/final.v
	$(REFIT_MAKE) slice-final-timing SLICE_BUILD=$(REFIT_SLICE_BUILD)
	DEF_FILE=$(REFIT_SLICE_BUILD)/final.def IMAGE_FILE=$(REFIT_SLICE_BUILD)/route.png $(PICTURE) flow/picture.tcl

# One session for each corner, as for the base slice
refit-slice-views:
	$(REFIT_MAKE) slice-final-views SLICE_BUILD=$(REFIT_SLICE_BUILD)

refit-slice-routed:
	$(REFIT_MAKE) refit-slice-place
	$(REFIT_MAKE) refit-slice-cts refit-slice-grt refit-slice-route refit-slice-final refit-slice-views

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

.PHONY: refit-top-place refit-top-cts refit-top-grt refit-top-route refit-top-final refit-top-eco \
        refit-top-routed

refit-top-place:
	test -f $(TOP_BUILD)/synth.v
	test -f $(TOP_BUILD)/final.def
	test -f $(REFIT_SLICE_VIEWS)/mfw_slice.lef
	mkdir -p $(REFIT_TOP_BUILD)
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
	cp $(REFIT_TOP_RESULTS)/6_final.gds $(REFIT_TOP_BUILD)/final.gds
	cp $(REFIT_TOP_RESULTS)/6_final.v $(REFIT_TOP_BUILD)/final.v
	$(REFIT_TOP_TIMING)
	DEF_FILE=$(REFIT_TOP_BUILD)/final.def IMAGE_FILE=$(REFIT_TOP_BUILD)/route.png $(REFIT_TOP_PICTURE)

# Two rounds of the base top's ECO on a copy of the final database, in the
# variant eco, whose files then replace the final ones.
refit-top-eco: TOP_ECO_RESULTS = $(REFIT_TOP_ECO_RESULTS)
refit-top-eco: TOP_ECO_ORFS    = $(REFIT_TOP_ORFS) FLOW_VARIANT=eco TOP_LATE_REPAIR=1
refit-top-eco:
	test -f $(REFIT_TOP_RESULTS)/6_final.odb
	mkdir -p $(REFIT_TOP_ECO_RESULTS)
	rm -f $(REFIT_TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(REFIT_TOP_RESULTS)/6_final.sdc $(REFIT_TOP_ECO_RESULTS)/6_eco_start.sdc
	cp $(REFIT_TOP_RESULTS)/5_route.sdc $(REFIT_TOP_ECO_RESULTS)/5_route.sdc
	cp $(REFIT_TOP_RESULTS)/6_final.sdc $(REFIT_TOP_ECO_RESULTS)/6_1_fill.sdc
	$(call top_eco_round,$(REFIT_TOP_RESULTS),1)
	$(call top_eco_round,$(REFIT_TOP_ECO_RESULTS),2)
	$(TOP_ECO_ORFS) do-gds
	cp $(REFIT_TOP_ECO_RESULTS)/6_final.def $(REFIT_TOP_BUILD)/final.def
	cp $(REFIT_TOP_ECO_RESULTS)/6_final.gds $(REFIT_TOP_BUILD)/final.gds
	cp $(REFIT_TOP_ECO_RESULTS)/6_final.v $(REFIT_TOP_BUILD)/final.v
	$(REFIT_TOP_TIMING) TOP_TIMING_RESULTS=$(REFIT_TOP_ECO_RESULTS)
	DEF_FILE=$(REFIT_TOP_BUILD)/final.def IMAGE_FILE=$(REFIT_TOP_BUILD)/route.png $(REFIT_TOP_PICTURE)

refit-top-routed: refit-slice-routed
	$(REFIT_MAKE) refit-top-place
	$(REFIT_MAKE) refit-top-cts refit-top-grt refit-top-route refit-top-final refit-top-eco
