# Tool commands for the flow

THREADS := 8

# Synthesis: gatesyn with the script beside this file
SYNTH := gatesyn tools/synth.tcl

# Place and route: laypnr runs OpenROAD scripts, with settings of its own from the hooks folder
PNR := FLOW_HOOKS=tools/hooks laypnr -threads $(THREADS) -no_splash -exit

# Equivalence and simulation, for later stages
EQUIV := eqcheck
SIM := poppy

.PHONY: tool-versions
tool-versions:
	@gatesyn --version; laypnr -version; poppy --version; eqcheck --version
