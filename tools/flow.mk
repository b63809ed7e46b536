# ============================================================================
# flow.mk : tool command lines of the flow
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

THREADS = 8

# Synthesis
SYNTH = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Placement and routing, through the ORFS make flow
PNR_EXE = /usr/local/bin/laypnr
PNR     = $(PNR_EXE) -threads $(THREADS) -exit
ORFS    = $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Equivalence with the RTL
# These targets depend on nothing, so they prove whatever netlist the flow
# left last, and CI runs them after the flow.
EQUIV_THREADS = 4
EQCHECK         = python3 tools/eqcheck.py --threads $(EQUIV_THREADS)

.PHONY: slice-equiv slice-equiv-synth slice-equiv-final top-equiv top-equiv-synth top-equiv-final

slice-equiv:
	$(EQCHECK) mfw_slice place

# The slice's final database is that of its ECO, as the top's.
slice-equiv-final:
	$(EQCHECK) mfw_slice final --variant eco

slice-equiv-synth:
	$(EQCHECK) mfw_slice synth

top-equiv:
	$(EQCHECK) mfw_top place

# The top's final database is that of its ECO.
top-equiv-final:
	$(EQCHECK) mfw_top final --variant eco

top-equiv-synth:
	$(EQCHECK) mfw_top synth
