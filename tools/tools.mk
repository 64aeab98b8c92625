# Tool commands

TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

# synthesis
SYNTH = gatesyn tools/synth.tcl

# place and route, in OpenROAD's Tcl
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)

# equivalence
EQUIV = bash tools/equiv.sh
EQUIV_WALL ?= 3600

# simulation
SIM = poppy
