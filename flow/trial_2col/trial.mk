# ============================================================================
# trial.mk : two-column outline trial at placement and global route
# ============================================================================
# Needs tools/flow.mk for PNR and ORFS. The trial reads the frozen top
# netlist and the routed slice's views, and writes only build/trial_2col.

TRIAL_BUILD   = build/trial_2col
TRIAL_THREADS = 4
TRIAL_ORFS    = $(subst NUM_CORES=$(THREADS),NUM_CORES=$(TRIAL_THREADS),$(ORFS)) \
                DESIGN_CONFIG=$(CURDIR)/flow/trial_2col/config.mk WORK_HOME=$(CURDIR)/$(TRIAL_BUILD)
TRIAL_PNR     = $(subst -threads $(THREADS),-threads $(TRIAL_THREADS),$(PNR))
TRIAL_RESULTS = $(TRIAL_BUILD)/results/asap7/mfw_top/base
TRIAL_REPORTS = $(TRIAL_BUILD)/reports/trial
TRIAL_LEF     = $(TRIAL_BUILD)/views/mfw_slice.lef
TRIAL_LIB     = build/mfw_slice/final_views/mfw_slice_slow.lib

# Reshaped slice: 268 rows by 330 steps of 0.432 um
TRIAL_SLICE_ROWS  = 268
TRIAL_SLICE_WIDTH = 142.56

.PHONY: trial-2col trial-2col-views trial-2col-floorplan trial-2col-place trial-2col-grt

trial-2col: trial-2col-place
	$(MAKE) $(addprefix -f ,$(MAKEFILE_LIST)) trial-2col-grt

trial-2col-views: $(TRIAL_LEF)

$(TRIAL_LEF): build/mfw_slice/final_views/mfw_slice.lef flow/trial_2col/slice_view.py
	mkdir -p $(dir $@)
	$(PYTHON) flow/trial_2col/slice_view.py --lef $< --rows $(TRIAL_SLICE_ROWS) --width $(TRIAL_SLICE_WIDTH) --out $@

trial-2col-floorplan: $(TRIAL_LEF)
	test -f build/mfw_top/synth.v
	$(TRIAL_ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	$(TRIAL_ORFS) 2_floorplan.odb.def
	cp $(TRIAL_RESULTS)/2_floorplan.odb.def $(TRIAL_BUILD)/floorplan.def

trial-2col-place: trial-2col-floorplan
	$(TRIAL_ORFS) do-place
	$(TRIAL_ORFS) 3_place.odb.def
	cp $(TRIAL_RESULTS)/3_place.odb.def $(TRIAL_BUILD)/place.def
	mkdir -p $(TRIAL_REPORTS)
	LEVEL_DIR=flow/mfw_top ODB_FILE=$(TRIAL_RESULTS)/3_place.odb REPORT_DIR=$(TRIAL_REPORTS) \
	  SDC_FILE=constraints/mfw_top_func.sdc BLOCK_LIBS=$(TRIAL_LIB) \
	  $(TRIAL_PNR) flow/report_timing.tcl > $(TRIAL_REPORTS)/place.log 2>&1 \
	  || (tail -20 $(TRIAL_REPORTS)/place.log; exit 1)
	cat $(TRIAL_REPORTS)/summary.txt
	DEF_FILE=$(TRIAL_BUILD)/place.def IMAGE_FILE=runs/outline_trial_place.png BLOCK_LEFS=$(TRIAL_LEF) \
	  $(PICTURE) flow/picture.tcl

# Global route of the placed trial, then track use across the spine's middle
# cut and through the channels of both columns.
trial-2col-grt:
	test -f $(TRIAL_RESULTS)/3_place.odb
	mkdir -p $(TRIAL_REPORTS)
	ODB_FILE=$(TRIAL_RESULTS)/3_place.odb GRT_FILE=$(TRIAL_RESULTS)/3_grt_trial.odb REPORT_DIR=$(TRIAL_REPORTS) \
	  $(TRIAL_PNR) flow/trial_2col/congestion.tcl > $(TRIAL_REPORTS)/congestion.log 2>&1 \
	  || (tail -20 $(TRIAL_REPORTS)/congestion.log; exit 1)
	grep -A12 "Final congestion report" $(TRIAL_REPORTS)/congestion.log
	cat $(TRIAL_REPORTS)/cuts.txt $(TRIAL_REPORTS)/overflow_regions.txt
