# ============================================================================
# flow.mk : tool command lines of the flow
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

THREADS = 8

# Synthesis
SYNTH = gatesyn tools/synth.tcl

# Placement and routing, through the ORFS make flow
PNR_EXE = /usr/local/bin/laypnr
PNR     = $(PNR_EXE) -threads $(THREADS) -exit
ORFS    = $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Equivalence with the RTL
# These targets depend on nothing, so they prove whatever netlist the flow
# left last, and CI runs them after the flow.
EQCHECK = python3 tools/eqcheck.py --threads 4

.PHONY: slice-equiv slice-equiv-synth top-equiv top-equiv-synth

slice-equiv:
	$(EQCHECK) mfw_slice place

slice-equiv-synth:
	$(EQCHECK) mfw_slice synth

top-equiv:
	$(EQCHECK) mfw_top place

top-equiv-synth:
	$(EQCHECK) mfw_top synth
