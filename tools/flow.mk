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
