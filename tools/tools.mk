# tool commands, included by the top-level Makefile
THREADS ?= 4

# synthesis: tools/synth.tcl reads SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_LIBS, SYNTH_LEFS, SYNTH_DONT_USE,
# SYNTH_NETLIST, SYNTH_REPORTS, SIGNOFF_MODE, THREADS and, for hardened blocks, SYNTH_BLACKBOXES
SYNTH_TOOL = gatesyn
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# layout: takes OpenROAD's command line and Tcl; its databases are its own, so stages hand DEF to other tools
LAYOUT_TOOL = laypnr
LAYOUT = $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# simulation
SIM_TOOL = poppy
SIMULATE = $(SIM_TOOL) sim

# equivalence
EQUIV_TOOL = eqcheck
EQUIVALENCE = $(EQUIV_TOOL) --config

# versions, for the hash of each stage
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | tail -1)
