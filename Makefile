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

.PHONY: all model cases test bench bench-slice early-slice floorplan-slice ci

all: test bench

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
# Testbench through the sign-off command
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/mfw_top.toml --only lock,design,bench --out build/signoff_bench_top

bench-slice:
	$(SIGNOFF) run signoff/mfw_slice.toml --only lock,design,bench --out build/signoff_bench_slice

# ----------------------------------------------------------------------------
# Placed-layout checks
# ----------------------------------------------------------------------------

early-slice: slice-place
	$(SIGNOFF) run signoff/mfw_slice.toml --early build/mfw_slice/place.def --out build/signoff_early_slice

floorplan-slice: slice-place
	$(PYTHON) scripts/check_floorplan.py --rules scripts/floorplan_rules/mfw_slice.toml \
	  --def build/mfw_slice/place.def --floorplan-def build/mfw_slice/floorplan.def \
	  --config flow/mfw_slice/config.mk $(addprefix --lef ,$(CELL_LEFS))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: test bench early-slice floorplan-slice
