# synthesis, place and route, simulation and equivalence
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# synthesis: $(SYNTH_CMD) OUT_DIR RTL_FILES, with DESIGN_NAME, SDC_FILE, FLOW_HOME and NUM_CORES in the environment
SYNTH_SCRIPT := $(dir $(lastword $(MAKEFILE_LIST)))synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# place and route: a Tcl script of OpenROAD commands, run to its end on FLOW_THREADS threads
PNR_CMD = $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS)

# the router's log line for each hold repair pass, which the cell classes report counts
PNR_HOLD_MESSAGE := Inserted ([0-9]+) hold buffers
