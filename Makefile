# ============================================================================
# Makefile : model, testbench, layout and sign-off targets
# ============================================================================

SHELL   = /bin/bash
.DEFAULT_GOAL := all
PYTHON ?= python3
SIGNOFF = signoff

# Cores of each whole sign-off run. The base slice's run goes beside the
# refit's builds (eight threads); the others run with the machine to
# themselves, and their decks and mutants spread over twelve cores.
SIGNOFF_JOBS_BESIDE = 6
SIGNOFF_JOBS_ALONE  = 12

include tools/flow.mk
include flow/flow.mk
include flow/trial_2col/trial.mk
include flow/refit.mk
include flow/handoff.mk
include flow/block_power.mk

ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
            $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(ASAP7_LEF)/fakeram7_256x32.lef \
            $(ASAP7_LEF)/fakeram7_128x64.lef

.PHONY: all model cases test bench bench-slice bench-four-state early-slice early-top floorplan-slice floorplan-top \
        slack-slice slack-top layout

all: test bench bench-slice bench-four-state

# ----------------------------------------------------------------------------
# Reference model and protocol models
# ----------------------------------------------------------------------------

model:
	bash model/run_models.sh

cases:
	$(PYTHON) model/gen_cases.py

test:
	$(PYTHON) -m pytest -q model tests tools

# ----------------------------------------------------------------------------
# Testbench, coverage and mutants through the sign-off command
# ----------------------------------------------------------------------------

FUNCTION_CHECKS = lock,design,bench,coverage,mutants
FUNCTION_JOBS   = 4

bench:
	$(SIGNOFF) run signoff/mfw_top.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out build/signoff_function_top

bench-slice:
	$(SIGNOFF) run signoff/mfw_slice.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) \
	  --out build/signoff_function_slice

# Every run of the testbench in the four-state simulator
bench-four-state:
	sh tools/poppy_bench.sh

# ----------------------------------------------------------------------------
# Placed-layout checks
# ----------------------------------------------------------------------------

layout: top-place

CHECK_JOBS = 4

early-slice:
	$(SIGNOFF) run signoff/mfw_slice.toml --early build/mfw_slice/place.def -j $(CHECK_JOBS) \
	  --out build/signoff_early_slice

early-top:
	$(SIGNOFF) run signoff/mfw_top.toml --early build/mfw_top/place.def -D slice_views=$(notdir $(TOP_SLICE_VIEWS)) \
	  -j $(CHECK_JOBS) --out build/signoff_early_top

floorplan-slice:
	$(PYTHON) scripts/check_floorplan.py --rules scripts/floorplan_rules/mfw_slice.toml \
	  --def build/mfw_slice/place.def --floorplan-def build/mfw_slice/floorplan.def \
	  --config flow/mfw_slice/config.mk $(addprefix --lef ,$(CELL_LEFS))

floorplan-top:
	$(PYTHON) scripts/check_floorplan.py --rules scripts/floorplan_rules/mfw_top.toml \
	  --def build/mfw_top/place.def --floorplan-def build/mfw_top/floorplan.def \
	  --config flow/mfw_top/config.mk --key top_floorplan $(addprefix --lef ,$(CELL_LEFS) $(TOP_SLICE_VIEWS)/mfw_slice.lef)

slack-slice:
	$(PYTHON) scripts/check_slack.py build/mfw_slice/reports/summary.txt --key slice_place

slack-top:
	$(PYTHON) scripts/check_slack.py build/mfw_top/reports/summary.txt --key top_place

# ----------------------------------------------------------------------------
# Routed-layout checks
# ----------------------------------------------------------------------------
# The sign-off command's own groups on the routed DEF of each level: legal
# placement and macros, supply connections, router DRC and opens, constraints
# that match nothing or leave endpoints free, and slack in every mode and
# corner.

ROUTE_CHECKS = placement,macros,grid,routing,sdc,constrained,exceptions,slack

.PHONY: route-checks-slice route-checks-top

route-checks-slice:
	$(SIGNOFF) run signoff/mfw_slice.toml --only $(ROUTE_CHECKS) -j $(CHECK_JOBS) --out build/signoff_route_slice

route-checks-top:
	$(SIGNOFF) run signoff/mfw_top.toml --only $(ROUTE_CHECKS) -D slice_views=$(notdir $(TOP_SLICE_VIEWS)) \
	  -j $(CHECK_JOBS) --out build/signoff_route_top

# ----------------------------------------------------------------------------
# Routed levels and sign-off
# ----------------------------------------------------------------------------
# Each level's whole sign-off keeps its outputs (final netlist, parasitics,
# reports) in its own folder, which the checks below read.

SIGNOFF_SLICE = build/signoff_slice
SIGNOFF_TOP   = build/signoff_top

.PHONY: slice-routed top-routed signoff-slice signoff-top signoff-runs

slice-routed:
	$(MAKE) slice-place
	$(MAKE) slice-cts slice-grt slice-route slice-final slice-eco slice-final-views

top-routed: slice-routed
	$(MAKE) top-place
	$(MAKE) top-cts top-grt top-route top-final top-eco

# Each run's verdict, with one line a group and the lines of failing items,
# is kept in runs/ as signoff_LEVEL.txt.
SIGNOFF_EXCERPT = grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF) |^ +(fail|error) '

signoff-slice:
	set -o pipefail; $(SIGNOFF) run signoff/mfw_slice.toml -j $(SIGNOFF_JOBS_BESIDE) --record --out $(SIGNOFF_SLICE) \
	  | tee $(SIGNOFF_SLICE).log; status=$$?; \
	  $(SIGNOFF_EXCERPT) $(SIGNOFF_SLICE).log > runs/signoff_mfw_slice.txt; exit $$status

signoff-top:
	set -o pipefail; $(SIGNOFF) run signoff/mfw_top.toml -j $(SIGNOFF_JOBS_ALONE) --record --out $(SIGNOFF_TOP) \
	  | tee $(SIGNOFF_TOP).log; status=$$?; \
	  $(SIGNOFF_EXCERPT) $(SIGNOFF_TOP).log > runs/signoff_mfw_top.txt; exit $$status

signoff-runs: signoff-slice signoff-top

# Feed points of the top's bump lattice, written into its configuration
.PHONY: power-sources-top

power-sources-top:
	$(PYTHON) scripts/power_sources.py build/mfw_top/final.def --columns 10 --rows 13 --pad 16 \
	  --update signoff/mfw_top.toml

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------
# Every level is built to GDS, the top's ECO included, then signed off whole,
# and the own checks run. Each step runs even when one before it failed, and
# the target fails at the end if any did. A miss that signoff/pending lists
# fails no step.
#
# Sign-off runs are taken one at a time, base before refit and slice before
# top. The base is built first. The refit's builds (REFIT_BUILDS, its routed
# top, which builds its slice first) then run beside the base's sign-off runs
# and own checks, with their output in build/signoff_side_builds.log, and the
# refit's runs (REFIT_RUNS) and own checks (REFIT_OWN_CHECKS) wait for them.
# The refit's builds read the base's synthesized netlists and DEFs only, which
# the base's runs don't write.

SIGNOFF_BUILDS      = top-routed
SIGNOFF_SIDE_BUILDS = $(REFIT_BUILDS)
SIGNOFF_BASE_STEPS  = signoff-slice signoff-top own-checks bench-four-state
SIGNOFF_LATE_STEPS  = $(REFIT_RUNS) $(REFIT_OWN_CHECKS)
SIGNOFF_SIDE_LOG    = build/signoff_side_builds.log

.PHONY: signoff results

signoff:
	@failed=""; \
	for step in $(SIGNOFF_BUILDS); do \
	  echo "=== make $$step"; \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	mkdir -p build; \
	echo "=== make$(foreach step,$(SIGNOFF_SIDE_BUILDS), $(step)) beside the next steps, in $(SIGNOFF_SIDE_LOG)"; \
	( for step in $(SIGNOFF_SIDE_BUILDS); do \
	    echo "=== make $$step"; $(MAKE) $$step || exit 1; \
	  done ) > $(SIGNOFF_SIDE_LOG) 2>&1 & side=$$!; \
	for step in $(SIGNOFF_BASE_STEPS); do \
	  echo "=== make $$step"; \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if wait $$side; then echo "=== side builds done"; \
	else echo "=== side builds failed:"; tail -20 $(SIGNOFF_SIDE_LOG); failed="$$failed$(foreach step,$(SIGNOFF_SIDE_BUILDS), $(step))"; fi; \
	for step in $(SIGNOFF_LATE_STEPS); do \
	  echo "=== make $$step"; \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF STEPS FAILED:$$failed"; exit 1; fi; \
	echo "SIGNOFF STEPS PASSED"

results: signoff

# ----------------------------------------------------------------------------
# Own checks on the routed levels
# ----------------------------------------------------------------------------

SLICE_NETLIST = $(SIGNOFF_SLICE)/layout/final.v
TOP_NETLIST   = $(SIGNOFF_TOP)/layout/final.v
SLICE_LEF     = $(TOP_SLICE_VIEWS)/mfw_slice.lef

.PHONY: scan-slice scan-top xcheck-slice xcheck-top flat-timing slvt-slice slvt-top \
        utilization-slice utilization-top channels-top throughput-top idle-power-slice \
        idle-power-top own-checks

scan-slice:
	sh tools/scan_shift.sh --level slice --netlist $(SLICE_NETLIST) --work build/scan_shift/slice

scan-top:
	sh tools/scan_shift.sh --level top --netlist $(TOP_NETLIST) --block $(SLICE_NETLIST) --work build/scan_shift/top

xcheck-slice:
	sh tools/xcheck.sh --level slice --netlist $(SLICE_NETLIST) --work build/xcheck/slice

xcheck-top:
	sh tools/xcheck.sh --level top --netlist $(TOP_NETLIST) --block $(SLICE_NETLIST) --work build/xcheck/top

# Flat timing: both levels' netlists and parasitics, every slice copy, one
# session for each mode and corner.
FLAT_BUILD   = build/flat
FLAT_MODES   = func shift
FLAT_CORNERS = slow fast
FLAT_SPEF    = $(if $(filter slow,$(1)),SS,FF)

flat-timing:
	$(foreach corner,$(FLAT_CORNERS),test -f $(SIGNOFF_TOP)/parasitics/$(call FLAT_SPEF,$(corner)).spef && \
	  test -f $(SIGNOFF_SLICE)/parasitics/$(call FLAT_SPEF,$(corner)).spef && ) true
	mkdir -p $(FLAT_BUILD)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  REPORT_MODE=$(mode) REPORT_CORNER=$(corner) SDC_FILE=constraints/mfw_top_$(mode).sdc \
	  TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
	  TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$(call FLAT_SPEF,$(corner)).spef \
	  SLICE_SPEF=$(SIGNOFF_SLICE)/parasitics/$(call FLAT_SPEF,$(corner)).spef \
	  REPORT_FILE=$(FLAT_BUILD)/$(mode)_$(corner).txt \
	  $(PNR) flow/flat_timing.tcl > $(FLAT_BUILD)/$(mode)_$(corner).log 2>&1 && )) true
	$(PYTHON) scripts/check_flat.py $(FLAT_BUILD)

slvt-slice:
	$(PYTHON) scripts/check_slvt.py build/mfw_slice/final.def --key slice_final $(addprefix --lef ,$(CELL_LEFS))

slvt-top:
	$(PYTHON) scripts/check_slvt.py build/mfw_top/final.def --key top_final $(addprefix --lef ,$(CELL_LEFS) $(SLICE_LEF))

utilization-slice:
	$(PYTHON) scripts/check_utilization.py build/mfw_slice/floorplan.def --basis core --min-percent 59 \
	  --max-percent 61 --key slice_start $(addprefix --lef ,$(CELL_LEFS))

utilization-top:
	$(PYTHON) scripts/check_utilization.py build/mfw_top/floorplan.def --basis own --min-percent 59 \
	  --max-percent 61 --key top_start $(addprefix --lef ,$(CELL_LEFS) $(SLICE_LEF))

channels-top:
	$(PYTHON) scripts/check_channels.py build/mfw_top/place.def --lef $(SLICE_LEF) --key top_place

throughput-top:
	$(PYTHON) scripts/check_throughput.py $(SIGNOFF_TOP)/report.json --key top_bench

idle-power-slice:
	$(SIGNOFF) run signoff/mfw_slice.toml --only power -D power_run=idle -j 4 --out build/signoff_power_idle_slice
	$(SIGNOFF) run signoff/mfw_slice.toml --only power -j 4 --out build/signoff_power_workload_slice
	$(PYTHON) scripts/check_idle_power.py build/signoff_power_idle_slice/report.json \
	  build/signoff_power_workload_slice/report.json --key slice_final

idle-power-top:
	$(SIGNOFF) run signoff/mfw_top.toml --only power -D power_run=idle -j 4 --out build/signoff_power_idle_top
	$(SIGNOFF) run signoff/mfw_top.toml --only power -j 4 --out build/signoff_power_workload_top
	$(PYTHON) scripts/check_idle_power.py build/signoff_power_idle_top/report.json \
	  build/signoff_power_workload_top/report.json --key top_final

# The block's idle figure counts both levels from one database, so the
# level-by-level power runs (idle-power-slice, idle-power-top) are left to
# be run by hand.
own-checks:
	$(MAKE) -k scan-slice scan-top xcheck-slice xcheck-top flat-timing slvt-slice slvt-top \
	  utilization-slice utilization-top channels-top throughput-top idle-power-block

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Both levels are built as the sign-off builds them, the slice to its routed
# views and the top on those views to GDS with its ECO. The top's placement
# waits for the routed slice, since the top's slack and clock pins are only
# right against the routed views, and the slice's checks run beside the
# top's layout.
#
# At most 12 threads are busy at once. The function checks take 3 throughout
# and the slice's layout 8. After it, the top's layout and its routed checks
# take CI_WIDE_THREADS, and the slice's checks and then the top's early
# checks take CI_THREADS. Each job calls make with -j1, since the stages of
# one level must run in order.

CI_THREADS      = 3
CI_WIDE_THREADS = 6
CI_JOB          = $(MAKE) -j1 THREADS=$(CI_THREADS) CHECK_JOBS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS)
CI_WIDE_JOB     = $(MAKE) -j1 THREADS=$(CI_WIDE_THREADS) CHECK_JOBS=$(CI_WIDE_THREADS) \
                  EQUIV_THREADS=$(CI_WIDE_THREADS)

.PHONY: ci ci-function ci-slice-layout ci-slice-checks ci-top-place ci-top-layout ci-top-early ci-top-checks

ci: test
	$(MAKE) -j4 -k ci-function ci-slice-checks ci-top-early ci-top-checks

ci-function:
	$(MAKE) -j1 -k bench bench-slice bench-four-state FUNCTION_JOBS=$(CI_THREADS)

ci-slice-layout:
	$(MAKE) -j1 slice-routed THREADS=8

ci-slice-checks: ci-slice-layout
	$(CI_JOB) -k early-slice floorplan-slice slack-slice route-checks-slice slice-equiv-final

ci-top-place: ci-slice-layout
	$(CI_WIDE_JOB) top-place

ci-top-layout: ci-top-place
	$(CI_WIDE_JOB) top-cts top-grt top-route top-final top-eco

ci-top-early: ci-top-place ci-slice-checks
	$(CI_JOB) -k early-top floorplan-top slack-top

ci-top-checks: ci-top-layout
	$(CI_WIDE_JOB) -k route-checks-top top-equiv-final
