# synthesis, layout, simulation and equivalence tools, with their fixed options
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOL_THREADS ?= 4
TOOL_TIMEOUT ?= 3600

SYNTHESIZE = timeout $(TOOL_TIMEOUT) $(GATESYN) tools/synth.tcl
LAYOUT = timeout $(TOOL_TIMEOUT) $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit

# equivalence of a netlist with the RTL, see tools/eqcheck.sh for the job
EQCHECK_BUDGET ?= 1200
PROVE_EQUAL = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQCHECK_THREADS=$(TOOL_THREADS) \
  EQCHECK_BUDGET=$(EQCHECK_BUDGET) sh tools/eqcheck.sh
