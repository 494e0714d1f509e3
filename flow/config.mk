# Decoder implementation settings

export DESIGN_NAME = attr_decoder
export DESIGN_NICKNAME = attr_decoder
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# Libraries: slow corner, three thresholds, RVT for flops and clock buffers
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/detail_place_post.tcl

# Corners: slow for setup, fast for hold, the macros' typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree, with the constraints read again before repair. Repair keeps 5 ps of
# setup and 10 ps of hold in hand for the routes to come and sign-off's extraction.
export CONSTRAINTS_SDC = $(PROJECT_ROOT)/constraints/flow.sdc
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# Routing: signals on M2 to M7, clocks from M4, M8 and M9 for the grid alone
export MIN_CLK_ROUTING_LAYER = M4

# Final report. M8 and M9 get resistance for the grid analysis, as at the placement checks.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_report_pre.tcl
