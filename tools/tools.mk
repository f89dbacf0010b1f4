# synthesis, layout, simulation and equivalence tools, with their fixed options
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOL_THREADS ?= 4
TOOL_TIMEOUT ?= 3600

SYNTHESIZE = timeout $(TOOL_TIMEOUT) $(GATESYN) tools/synth.tcl
LAYOUT = timeout $(TOOL_TIMEOUT) $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit
