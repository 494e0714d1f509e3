# Synthesis and layout tools

# Synthesis: gatesyn runs tools/synth.tcl
SYNTH_EXE ?= gatesyn
SYNTH_RUN = $(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth.tcl

# Layout: laypnr runs the OpenROAD flow scripts and the flow's own Tcl
PNR_EXE ?= /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -exit -no_splash

# Cell counts by unit from the synthesis report of a run with the hierarchy kept
UNIT_COUNT_RUN = python3 $(PROJECT_ROOT)/tools/unit_counts.py
