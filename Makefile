# ============================================================================
# Makefile : model, testbench, layout and sign-off targets
# ============================================================================

SHELL   = /bin/bash
.DEFAULT_GOAL := all
PYTHON ?= python3
SIGNOFF = signoff

include tools/flow.mk
include flow/flow.mk

ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
            $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(ASAP7_LEF)/fakeram7_256x32.lef \
            $(ASAP7_LEF)/fakeram7_128x64.lef

.PHONY: all model cases test bench bench-slice early-slice early-top floorplan-slice floorplan-top \
        slack-slice slack-top layout ci

all: test bench bench-slice

# ----------------------------------------------------------------------------
# Reference model and protocol models
# ----------------------------------------------------------------------------

model:
	bash model/run_models.sh

cases:
	$(PYTHON) model/gen_cases.py

test:
	$(PYTHON) -m pytest -q model tests

# ----------------------------------------------------------------------------
# Testbench and mutants through the sign-off command
# ----------------------------------------------------------------------------

FUNCTION_CHECKS = lock,design,bench,mutants

bench:
	$(SIGNOFF) run signoff/mfw_top.toml --only $(FUNCTION_CHECKS) -j 4 --out build/signoff_function_top

bench-slice:
	$(SIGNOFF) run signoff/mfw_slice.toml --only $(FUNCTION_CHECKS) -j 4 --out build/signoff_function_slice

# ----------------------------------------------------------------------------
# Placed-layout checks
# ----------------------------------------------------------------------------

layout: top-place

early-slice:
	$(SIGNOFF) run signoff/mfw_slice.toml --early build/mfw_slice/place.def --out build/signoff_early_slice

early-top:
	$(SIGNOFF) run signoff/mfw_top.toml --early build/mfw_top/place.def --out build/signoff_early_top

floorplan-slice:
	$(PYTHON) scripts/check_floorplan.py --rules scripts/floorplan_rules/mfw_slice.toml \
	  --def build/mfw_slice/place.def --floorplan-def build/mfw_slice/floorplan.def \
	  --config flow/mfw_slice/config.mk $(addprefix --lef ,$(CELL_LEFS))

floorplan-top:
	$(PYTHON) scripts/check_floorplan.py --rules scripts/floorplan_rules/mfw_top.toml \
	  --def build/mfw_top/place.def --floorplan-def build/mfw_top/floorplan.def \
	  --config flow/mfw_top/config.mk --key top_floorplan $(addprefix --lef ,$(CELL_LEFS) build/mfw_slice/views/mfw_slice.lef)

slack-slice:
	$(PYTHON) scripts/check_slack.py build/mfw_slice/reports/summary.txt --key slice_place

slack-top:
	$(PYTHON) scripts/check_slack.py build/mfw_top/reports/summary.txt --key top_place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: test
	$(MAKE) bench bench-slice
	$(MAKE) layout
	$(MAKE) early-slice early-top floorplan-slice floorplan-top slack-slice slack-top
	$(MAKE) slice-equiv top-equiv
