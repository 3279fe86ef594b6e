# Command lines of the team's tools, for the Makefile and the level includes

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# Synthesis reads its settings from the environment (TOP, PARAMETERS, DEFINES, BLACKBOXES, RTL_FILES,
# SDC, SDC_DIR, TECH_DIR, OUT_DIR, THREADS).
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)

# Layout stages are OpenROAD Tcl scripts, run to the end or the first error.
LAYOUT_RUN = laypnr -exit

# Equivalence of a stage's netlist with the RTL: the reference from synthesis, the proof by eqcheck
EQUIV_RUN = tools/equiv.sh
