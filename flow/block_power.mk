# ============================================================================
# block_power.mk : idle power of top and slices from one database
# ============================================================================

# Both levels are read from their sign-off runs. The typical-corner SPEF is
# the one that sign-off's power check reads.

BLOCK_POWER         = build/block_power
BLOCK_POWER_RUNS    = idle workload
BLOCK_POWER_THREADS = 4
BLOCK_POWER_KEY     ?= block_final
BLOCK_TOP_NETLIST   = build/signoff_top/layout/final.v
BLOCK_SLICE_NETLIST = build/signoff_slice/layout/final.v
BLOCK_TOP_SPEF      = build/signoff_top/parasitics/TT.spef
BLOCK_SLICE_SPEF    = build/signoff_slice/parasitics/TT.spef

.PHONY: idle-power-block

idle-power-block:
	$(foreach run,$(BLOCK_POWER_RUNS), \
	  sh tools/block_activity.sh --test $(run) --netlist $(BLOCK_TOP_NETLIST) --block $(BLOCK_SLICE_NETLIST) \
	    --work $(BLOCK_POWER)/$(run) && ) true
	$(foreach run,$(BLOCK_POWER_RUNS), \
	  rm -f $(BLOCK_POWER)/$(run)/power.txt && \
	  ACTIVITY_DIR=$(BLOCK_POWER)/$(run) REPORT_FILE=$(BLOCK_POWER)/$(run)/power.txt \
	  TOP_NETLIST=$(BLOCK_TOP_NETLIST) SLICE_NETLIST=$(BLOCK_SLICE_NETLIST) \
	  TOP_SPEF=$(BLOCK_TOP_SPEF) SLICE_SPEF=$(BLOCK_SLICE_SPEF) SDC_FILE=constraints/mfw_top_func.sdc \
	  $(PNR_EXE) -threads $(BLOCK_POWER_THREADS) -exit flow/block_power.tcl > $(BLOCK_POWER)/$(run)/power.log 2>&1 && ) true
	$(PYTHON) scripts/check_block_idle.py $(BLOCK_POWER)/idle/power.txt $(BLOCK_POWER)/workload/power.txt \
	  --key $(BLOCK_POWER_KEY)
