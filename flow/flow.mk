# Flow from synthesis to the hand-off views

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_ROOT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
PYTHON ?= python3
# A Python with the KLayout module, for the spare cell picture
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

FLOW_DESIGN = attr_decoder
SYNTH_DIR = $(PROJECT_ROOT)/build/synth
FLOW_DIR = $(PROJECT_ROOT)/build/flow
STAMP_DIR = $(FLOW_DIR)/stamps
FLOW_RESULTS = $(FLOW_DIR)/results/asap7/$(FLOW_DESIGN)/base
FLOW_REPORTS = $(FLOW_DIR)/reports/asap7/$(FLOW_DESIGN)/base
SYNTH_NETLIST = $(SYNTH_DIR)/$(FLOW_DESIGN).v

# Sources, package first
FLOW_RTL_FILES ?= $(PROJECT_ROOT)/rtl/attr_pkg.sv \
             $(filter-out %/attr_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
FLOW_SDC_FILES = $(sort $(wildcard $(PROJECT_ROOT)/constraints/*.sdc))

# Synthesis settings, slow corner
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM
VT_FLAVORS = LVT RVT SLVT
SYNTH_LIB_FILES = $(foreach vt,$(VT_FLAVORS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib
SYNTH_LEF_FILES = $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef

# Flops without a scan twin, and the platform's cells barred against congestion
NO_SCAN_FLOPS = DFFHQx4* DFFL* DFFASR* DHL* DLL*
CONGESTION_CELLS = *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE = $(CONGESTION_CELLS) $(NO_SCAN_FLOPS) SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
# The layout stages may use the HB delay cells, which hold repair needs
FLOW_CONGESTION_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* INVxp*_ASAP7* N*xp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7* MAJ*xp*_ASAP7*
FLOW_DONT_USE = $(FLOW_CONGESTION_CELLS) $(NO_SCAN_FLOPS) SDF* ICG*

SYNTH_ENV = DESIGN_NAME=$(FLOW_DESIGN) \
  SYNTH_THREADS=$(FLOW_THREADS) \
  SYNTH_LIB_FILES="$(strip $(SYNTH_LIB_FILES))" \
  TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  SYNTH_LEF_FILES="$(strip $(SYNTH_LEF_FILES))" \
  SET_RC_TCL=$(ASAP7_DIR)/setRC.tcl \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R \
  SYNTH_KEEP_CELLS="*u_group_gate* *u_cfg_gate* *clock_ctrl*u_*mux* *u_metal_revision*" \
  SYNTH_EFFORT=medium \
  SYNTH_INCLUDE=$(PROJECT_ROOT)/rtl \
  SYNTH_RTL_FILES="$(strip $(FLOW_RTL_FILES))" \
  SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_SDC=constraints/flow.sdc

# Layout flow, run from the project root so that the constraints find their parts
ORFS = $(MAKE) --no-print-directory -C $(PROJECT_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_DIR) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  SYNTH_NETLIST=$(SYNTH_NETLIST) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(PNR_FLOW_SETTINGS)

# A stamp holds the hashes of a stage's inputs and settings, and is rewritten
# only when they change, so a stage reruns on new content, never on a new date.
# Paths are taken relative to the project root, so that a copy of the project
# elsewhere, with its build folder, reruns nothing.
define content_stamp
	@mkdir -p $(STAMP_DIR)
	@{ cd $(PROJECT_ROOT) && sha256sum $(patsubst $(PROJECT_ROOT)/%,%,$(2)); echo '$(subst $(PROJECT_ROOT),.,$(3))' | sha256sum; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "Inputs of $(notdir $(basename $(1))) changed"; fi
endef

FLOOR_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/,config.mk floorplan.tcl pins.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl)
PLACE_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/,global_place_post.tcl scan_groups.tcl spare_cells.tcl detail_place_post.tcl)

.PHONY: synth unit_counts floorplan global_place place flow_check flow_check_test place_report FORCE

# Synthesis
$(STAMP_DIR)/synth.hash: FORCE
	$(call content_stamp,$@,$(FLOW_RTL_FILES) $(FLOW_SDC_FILES) $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/tools/tools.mk,$(SYNTH_ENV))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	@echo "Synthesizing $(FLOW_DESIGN)"
	@cd $(PROJECT_ROOT) && $(SYNTH_ENV) SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_KEEP_UNITS=0 \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -8 $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# Cell count by unit, from a run with the hierarchy kept
$(SYNTH_DIR)/units/cell_usage.txt: $(STAMP_DIR)/synth.hash
	@mkdir -p $(SYNTH_DIR)/units
	@echo "Counting cells by unit"
	@cd $(PROJECT_ROOT) && $(SYNTH_ENV) SYNTH_OUT_DIR=$(SYNTH_DIR)/units SYNTH_KEEP_UNITS=1 \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; }
	@$(UNIT_COUNT_RUN) $@ > $(SYNTH_DIR)/units/unit_counts.txt
	@cat $(SYNTH_DIR)/units/unit_counts.txt

unit_counts: $(SYNTH_DIR)/units/cell_usage.txt

# Floorplan: outline, pins, scan swap, macros, taps, power grid
$(STAMP_DIR)/floorplan.hash: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$@,$(SYNTH_NETLIST) $(FLOW_SDC_FILES) $(FLOOR_SCRIPTS) $(PROJECT_ROOT)/tools/tools.mk $(PNR_SETTINGS_TCL),$(FLOW_DONT_USE) $(FLOW_THREADS))

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMP_DIR)/floorplan.hash
	$(ORFS) do-yosys do-1_synth do-floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# Global placement, written as DEF too
$(STAMP_DIR)/global_place.hash: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(PLACE_SCRIPTS),$(FLOW_THREADS))

$(FLOW_RESULTS)/3_3_place_gp.odb: $(STAMP_DIR)/global_place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

global_place: $(FLOW_RESULTS)/3_3_place_gp.odb

# Repair and detailed placement
$(STAMP_DIR)/place.hash: $(FLOW_RESULTS)/3_3_place_gp.odb FORCE
	$(call content_stamp,$@,$(FLOW_RESULTS)/3_3_place_gp.odb $(PLACE_SCRIPTS),$(FLOW_THREADS))

$(FLOW_RESULTS)/3_place.odb: $(STAMP_DIR)/place.hash
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place: $(FLOW_RESULTS)/3_place.odb

CHECK_FLOORPLAN = $(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py
FLOORPLAN_SETTINGS = --config $(PROJECT_ROOT)/flow/config.mk \
  --floorplan $(PROJECT_ROOT)/flow/floorplan.tcl \
  --pdn $(PROJECT_ROOT)/flow/pdn.tcl \
  --lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef

# Constraints of each mode, the functional mode in both speed grades
CHECK_MODES = flow func_8000 func_8533 shift capture
CHECK_SDC_flow = constraints/flow.sdc
CHECK_SDC_func_8000 = constraints/grade_8000.sdc constraints/func.sdc
CHECK_SDC_func_8533 = constraints/grade_8533.sdc constraints/func.sdc
CHECK_SDC_shift = constraints/shift.sdc
CHECK_SDC_capture = constraints/capture.sdc

# Checks of the globally placed design, for CI
flow_check: $(FLOW_RESULTS)/3_3_place_gp.odb
	@$(foreach mode,$(CHECK_MODES), \
	  echo "Checking $(mode) constraints at global placement"; \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_$(mode) \
	    CHECK_SDC="$(addprefix $(PROJECT_ROOT)/,$(CHECK_SDC_$(mode)))" CHECK_DB=3_3_place_gp.odb CHECK_LEGAL=0 \
	    || { tail -30 $(FLOW_DIR)/logs/asap7/$(FLOW_DESIGN)/base/3_check_$(mode).log; exit 1; };)
	$(CHECK_FLOORPLAN) $(FLOW_RESULTS)/3_3_place_gp.def $(FLOORPLAN_SETTINGS)

# Legality, timing at the slow corner in functional mode, and a picture
place_report: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_place \
	  CHECK_SDC="$(addprefix $(PROJECT_ROOT)/,$(CHECK_SDC_func_8533))" CHECK_DB=3_place.odb CHECK_LEGAL=1
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_func \
	  CHECK_SDC="$(addprefix $(PROJECT_ROOT)/,$(CHECK_SDC_func_8533))" CHECK_DB=3_place.odb
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=3_picture \
	  PICTURE_DEF=$(FLOW_RESULTS)/3_5_place_dp.def PICTURE=$(FLOW_REPORTS)/3_place.png PICTURE_WIDTH=1200

# The checks must fail on a rotated macro, two swapped north pins, a constraint
# that names no port, missing port budgets and a stopped register port clock
BAD_DIR = $(FLOW_DIR)/bad_inputs
flow_check_test: $(FLOW_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(BAD_DIR)
	@sed '0,/fakeram_256x64 + FIXED (\(.*\)) N ;/s//fakeram_256x64 + FIXED (\1) S ;/' \
	  $(FLOW_RESULTS)/3_3_place_gp.def > $(BAD_DIR)/rotated_macro.def
	@sed -e 's/^\( *\)- geom_data\[0\] + NET geom_data\[0\]/\1- PIN_A + NET PIN_A/' \
	  -e 's/^\( *\)- geom_data\[1\] + NET geom_data\[1\]/\1- geom_data[0] + NET geom_data[0]/' \
	  -e 's/PIN_A/geom_data[1]/g' $(FLOW_RESULTS)/3_3_place_gp.def > $(BAD_DIR)/swapped_pins.def
	@for case in rotated_macro swapped_pins; do \
	  echo "Expecting the floorplan check to fail on $$case"; \
	  if $(CHECK_FLOORPLAN) $(BAD_DIR)/$$case.def $(FLOORPLAN_SETTINGS) > $(BAD_DIR)/$$case.log; then \
	    echo "FAIL: $$case passed"; exit 1; \
	  fi; \
	  grep FAIL $(BAD_DIR)/$$case.log; \
	done
	@for case in unmatched_port missing_port_delays stopped_port_clock; do \
	  echo "Expecting the placement check to fail on tests/cases/$$case.sdc"; \
	  if $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_$$case \
	      CHECK_SDC=$(PROJECT_ROOT)/tests/cases/$$case.sdc CHECK_DB=3_3_place_gp.odb CHECK_LEGAL=0 \
	      > $(BAD_DIR)/$$case.log 2>&1; then \
	    echo "FAIL: $$case passed"; exit 1; \
	  fi; \
	  grep "FAIL" $(BAD_DIR)/$$case.log; \
	done
	@echo "Bad inputs: 5 failed as expected"

# Clock tree, chains ordered by clock leaf, setup repair on the built tree
CTS_SCRIPTS = $(addprefix $(PROJECT_ROOT)/flow/,config.mk cts_pre.tcl cts_post.tcl clock_trim.tcl scan_reorder.tcl threshold_assign.tcl)

$(STAMP_DIR)/cts.hash: $(FLOW_RESULTS)/3_place.odb FORCE
	$(call content_stamp,$@,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_SDC_FILES) $(CTS_SCRIPTS) $(PROJECT_ROOT)/tools/tools.mk,$(FLOW_THREADS))

$(FLOW_RESULTS)/4_cts.odb: $(STAMP_DIR)/cts.hash
	$(ORFS) do-cts

cts: $(FLOW_RESULTS)/4_cts.odb

# Global route, with repair on routed estimates
$(STAMP_DIR)/global_route.hash: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$@,$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(PROJECT_ROOT)/flow/config.mk,$(FLOW_THREADS))

$(FLOW_RESULTS)/5_1_grt.odb: $(STAMP_DIR)/global_route.hash
	$(ORFS) do-5_1_grt

global_route: $(FLOW_RESULTS)/5_1_grt.odb

# Detailed route and filler cells
$(STAMP_DIR)/route.hash: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	$(call content_stamp,$@,$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc,$(FLOW_THREADS))

$(FLOW_RESULTS)/5_route.odb: $(STAMP_DIR)/route.hash
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(FLOW_RESULTS)/5_route.odb

# Final database, DEF, netlist and GDS by the KLayout merge
$(STAMP_DIR)/final.hash: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call content_stamp,$@,$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(PROJECT_ROOT)/flow/final_report_pre.tcl,$(FLOW_THREADS))

$(FLOW_RESULTS)/6_final.gds: $(STAMP_DIR)/final.hash
	$(ORFS) do-finish do-gds

final: $(FLOW_RESULTS)/6_final.gds

# ECO on the routed database, as a variant of its own
ECO_RESULTS = $(FLOW_DIR)/results/asap7/$(FLOW_DESIGN)/eco
ECO_LOGS = $(FLOW_DIR)/logs/asap7/$(FLOW_DESIGN)/eco

$(STAMP_DIR)/eco.hash: $(FLOW_RESULTS)/6_final.gds FORCE
	$(call content_stamp,$@,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_SDC_FILES) $(PROJECT_ROOT)/flow/eco.tcl $(PROJECT_ROOT)/flow/threshold_assign.tcl,$(FLOW_THREADS))

$(ECO_RESULTS)/6_final.gds: $(STAMP_DIR)/eco.hash
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SOURCE=$(FLOW_RESULTS)/6_final.odb
	@grep -q "^ECO done" $(ECO_LOGS)/6_eco.log || { echo "ECO failed, see $(ECO_LOGS)/6_eco.log"; exit 1; }
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

eco: $(ECO_RESULTS)/6_final.gds

# Layout for sign-off, its picture and its placement density. The GDS merge stamps
# the date into the file, so the dates are fixed to let a rebuild give the same bytes.
$(FLOW_DIR)/final.gds: $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.def $(FLOW_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(FLOW_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(FLOW_DIR)/final.v
	$(PYTHON) $(PROJECT_ROOT)/scripts/gds_fixed_dates.py $(FLOW_DIR)/final.gds
	QT_QPA_PLATFORM=offscreen $(ORFS) FLOW_VARIANT=eco run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=6_picture PICTURE_ROUTED=1 PICTURE_WIDTH=640 \
	  PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE=$(FLOW_DIR)/final.png
	QT_QPA_PLATFORM=offscreen $(ORFS) FLOW_VARIANT=eco run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/picture.tcl RUN_LOG_NAME_STEM=6_density PICTURE_DENSITY=1 PICTURE_WIDTH=640 \
	  PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE=$(FLOW_DIR)/density.png
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/spare_picture.py $(FLOW_DIR)/final.def --lef $(SYNTH_LEF_FILES) \
	  --out $(FLOW_DIR)/spares.png --width 640

layout: $(FLOW_DIR)/final.gds

# Base layers of a release: the checksums of the final DEF, netlist and GDS. A metal-only
# fix starts from the layout that `make layout` rebuilds, and base_check shows that it
# is the release's, byte for byte.
BASE_FILES = final.def final.v final.gds
BASE_SUMS ?= $(PROJECT_ROOT)/runs/base_layers.sha256
base_sums: $(FLOW_DIR)/final.gds
	cd $(FLOW_DIR) && sha256sum $(BASE_FILES) > $(BASE_SUMS)
	@cat $(BASE_SUMS)

base_check: $(FLOW_DIR)/final.gds
	cd $(FLOW_DIR) && sha256sum -c $(BASE_SUMS)

include $(PROJECT_ROOT)/flow/views.mk

.PHONY: cts global_route route final eco layout base_sums base_check
