# Synthesis and layout tools

# Synthesis: gatesyn runs tools/synth.tcl
SYNTH_EXE ?= gatesyn
SYNTH_RUN = $(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth.tcl

# Layout: laypnr runs the OpenROAD flow scripts and the flow's own Tcl
PNR_EXE ?= /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -exit -no_splash

# Cell counts by unit from the synthesis report of a run with the hierarchy kept
UNIT_COUNT_RUN = python3 $(PROJECT_ROOT)/tools/unit_counts.py

# Layout settings of laypnr's own, given to every stage of the layout flow.
# -max_skew keeps the tree builder from spending skew on timing. The floorplan
# sources pnr_settings.tcl, whose settings the database then keeps.
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
PNR_SETTINGS_TCL = $(PROJECT_ROOT)/tools/pnr_settings.tcl
PNR_FLOW_SETTINGS = CTS_ARGS="$(PNR_CTS_ARGS)" ROUTER_SETTINGS_TCL=$(PNR_SETTINGS_TCL)
