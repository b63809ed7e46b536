# ============================================================================
# handoff.mk : views of each database for chip integration
# ============================================================================
# Needs tools/flow.mk for PNR, flow/flow.mk and flow/refit.mk for the levels'
# folders and the refit's sign-off folders, and the Makefile's sign-off
# folders.

# Each database, base and refit, is handed over as the top with its slices
# inside. The netlists and parasitics are those of the levels' sign-off runs,
# and the abstract and timing views are written from the top's final ECO
# database with the flow's extraction, as the slice's own views are.

HANDOFF           = build/handoff
HANDOFF_DATABASES = base refit
HANDOFF_CORNERS   = slow typical fast
HANDOFF_MODES     = func shift

# Constraints are handed over for each mode and sign-off corner, with each
# port budget's reference register resolved on that database, so that they
# load in a parent's timer on their own. Each file is read back alone and
# the database timed with it.

HANDOFF_SDC_CORNERS = slow fast
HANDOFF_SPEF_NAME   = $(if $(filter slow,$(1)),SS,FF)

# $(1) database, $(2) mode, $(3) corner, $(4) slice build, $(5) top sign-off run
HANDOFF_SDC_ENV = HANDOFF_DATABASE=$(1) HANDOFF_CORNER=$(3) SLICE_LIB=$(4)/final_views/mfw_slice_$(3).lib \
  TOP_NETLIST=$(5)/layout/final.v TOP_SPEF=$(5)/parasitics/$(call HANDOFF_SPEF_NAME,$(3)).spef
HANDOFF_SDC_LOG = $(HANDOFF)/$(1)/work/sdc_$(2)_$(3)
handoff_sdc = \
  $(HANDOFF_SDC_ENV) SDC_FILE=constraints/mfw_top_$(2).sdc OUTPUT_SDC=$(HANDOFF)/$(1)/mfw_top_$(2)_$(3).sdc \
    $(STA_TIMER) flow/handoff_sdc.tcl > $(HANDOFF_SDC_LOG).log 2>&1 \
  && $(HANDOFF_SDC_ENV) CHECK_SDC=$(HANDOFF)/$(1)/mfw_top_$(2)_$(3).sdc \
    $(STA_TIMER) flow/handoff_sdc.tcl > $(HANDOFF_SDC_LOG)_check.log 2>&1 \
  && grep -E '^(loaded|worst)' $(HANDOFF_SDC_LOG)_check.log \
  || { tail -20 $(HANDOFF_SDC_LOG).log $(HANDOFF_SDC_LOG)_check.log; exit 1; }

STA_TIMER = sta -no_init -no_splash -exit

# $(1) database, $(2) top build, $(3) slice build, $(4) top sign-off run,
# $(5) slice sign-off run
define handoff_database
	for file in $(2)/final.gds $(2)/final.def $(2)/results/asap7/mfw_top/eco/6_final.odb \
	  $(2)/results/asap7/mfw_top/eco/6_final.spef $(4)/layout/final.v $(5)/layout/final.v \
	  $(4)/parasitics/SS.spef $(4)/parasitics/FF.spef $(5)/parasitics/SS.spef $(5)/parasitics/FF.spef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(3)/final_views/mfw_slice_$(corner).lib); do \
	  test -f $$file || { echo "Missing $$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/work

	cp $(2)/final.gds $(HANDOFF)/$(1)/mfw_top.gds
	cp $(4)/layout/final.v $(HANDOFF)/$(1)/mfw_top.v
	cp $(5)/layout/final.v $(HANDOFF)/$(1)/mfw_slice.v
	for corner in SS TT FF; do \
	  for level in top:$(4) slice:$(5); do \
	    spef=$${level#*:}/parasitics/$$corner.spef; \
	    if [ -f $$spef ]; then cp $$spef $(HANDOFF)/$(1)/mfw_$${level%%:*}_$$corner.spef; fi; \
	  done; \
	done
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
	  $(call handoff_sdc,$(1),$(mode),$(corner),$(3),$(4));))

	grep -v '^set_driving_cell' constraints/mfw_top_func.sdc > $(HANDOFF)/$(1)/work/mfw_top_views.sdc
	$(foreach corner,$(HANDOFF_CORNERS), \
	  VIEW_CORNER=$(corner) VIEW_DIR=$(HANDOFF)/$(1) LEVEL_DIR=flow/mfw_top \
	  ODB_FILE=$(2)/results/asap7/mfw_top/eco/6_final.odb SPEF_FILE=$(2)/results/asap7/mfw_top/eco/6_final.spef \
	  SDC_FILE=$(HANDOFF)/$(1)/work/mfw_top_views.sdc BLOCK_VIEWS=$(CURDIR)/$(3)/final_views/mfw_slice_CORNER.lib \
	  WRITE_LEF=$(if $(filter slow,$(corner)),1,0) \
	  $(PNR) flow/write_views.tcl > $(HANDOFF)/$(1)/work/views_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/work/views_$(corner).log; exit 1; };)

	$(PYTHON) scripts/pin_table.py $(2)/final.def --name $(2)/final.def -o $(HANDOFF)/$(1)/mfw_top_pins.rst \
	  --title "Pin order of the $(1) database"
	ls -l $(HANDOFF)/$(1)
endef

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_DATABASES))

handoff: $(addprefix handoff-,$(HANDOFF_DATABASES))

handoff-base:
	$(call handoff_database,base,$(TOP_BUILD),$(SLICE_BUILD),$(SIGNOFF_TOP),$(SIGNOFF_SLICE))

handoff-refit:
	$(call handoff_database,refit,$(REFIT_TOP_BUILD),$(REFIT_SLICE_BUILD),$(SIGNOFF_TOP_REFIT),$(SIGNOFF_SLICE_REFIT))

# Committed pin tables of both databases, generated from the final DEFs

.PHONY: pin-tables

pin-tables:
	$(PYTHON) scripts/pin_table.py $(TOP_BUILD)/final.def --name $(TOP_BUILD)/final.def \
	  --title "Pin order of the base database" -o doc/pins_base.rst
	$(PYTHON) scripts/pin_table.py $(REFIT_TOP_BUILD)/final.def --name $(REFIT_TOP_BUILD)/final.def \
	  --title "Pin order of the refit database" -o doc/pins_refit.rst
