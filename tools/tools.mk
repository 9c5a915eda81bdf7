# Synthesis, layout, simulation and equivalence tools. The rest of the build
# reaches them only through the variables below.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# synthesis
SYNTHESIZE = $(SYNTH_EXE) tools/synthesize.tcl

# The open flow runs every layout stage with this executable. Its databases
# can only be read back by the same tool, so pictures and hand-offs go by DEF.
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# one layout session on a script
PNR_SCRIPT = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit
