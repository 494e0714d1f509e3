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
