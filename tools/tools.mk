# Tool commands

TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

# synthesis
SYNTH = gatesyn tools/synth.tcl

# place and route, in OpenROAD's Tcl
PNR = laypnr -exit -no_init -no_splash -threads $(LAYOUT_THREADS)

# equivalence
EQUIV = bash tools/equiv.sh
EQUIV_WALL ?= 3600

# Simulation in four states, compiled and run at once: $(call SIM_RUN,TOP,FILES)
# for RTL, $(call SIM_NETLIST,TOP,FILES) for netlists, whose cell timing is
# left out. The seed is fixed so that a rerun repeats.
SIM = poppy
SIM_SEED ?= 1
SIM_RUN = poppy sim --top $(1) --seed $(SIM_SEED) --threads $(THREADS) $(2)
SIM_NETLIST = poppy sim --top $(1) --seed $(SIM_SEED) --threads $(THREADS) -nospecify $(2)

# Extraction of a layout that the router left with shorts keeps its result,
# so that a dirty layout can still be timed; the router's report counts them.
export EXTRACT_OPTIONS := -allow_connection_faults

# The top's ECO repairs and routes with laypnr's own routed repair
export ECO_REPAIR_HOOK := tools/eco_repair.tcl
