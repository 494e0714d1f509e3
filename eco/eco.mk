# Metal revision 1 on the release 1.2 base layers

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_DIR = $(ECO_ROOT)/build/eco
ECO_SRC = $(ECO_DIR)/src

# Base sources that the patches change, and the patches in the order they apply
ECO_BASE_SOURCES = $(wildcard $(ECO_ROOT)/rtl/*.sv) $(ECO_ROOT)/tb/attr_decoder_tb.sv \
  $(wildcard $(ECO_ROOT)/tb/models/*.sv) $(wildcard $(ECO_ROOT)/model/*.py) $(wildcard $(ECO_ROOT)/tests/cases/*)
ECO_PATCHES = $(wildcard $(addprefix $(ECO_ROOT)/eco/,rtl.patch model.patch bench.patch))

# Patched copies of the RTL, bench, model and cases
ECO_RTL_FILES = $(ECO_SRC)/rtl/attr_pkg.sv \
  $(filter-out %/attr_pkg.sv,$(patsubst $(ECO_ROOT)/%,$(ECO_SRC)/%,$(sort $(wildcard $(ECO_ROOT)/rtl/*.sv))))

.PHONY: eco_sources eco_synth

$(ECO_SRC)/applied: $(ECO_BASE_SOURCES) $(ECO_PATCHES)
	@echo "Applying $(notdir $(ECO_PATCHES)) to a copy under $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cd $(ECO_ROOT) && cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "FAIL: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

eco_sources: $(ECO_SRC)/applied

# Resynthesize the patched RTL with the base's own synthesis settings
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/attr_decoder.v

eco_synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_ROOT) synth FLOW_RTL_FILES="$(ECO_RTL_FILES)" \
	  SYNTH_DIR=$(ECO_SYNTH_DIR) STAMP_DIR=$(ECO_DIR)/stamps

# Bench on the patched RTL, in the two-state simulator and in four states
ECO_DESIGN_FILES = $(shell cd $(ECO_ROOT) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_BENCH_SOURCES = $(addprefix $(ECO_SRC)/,$(ECO_DESIGN_FILES)) \
  $(patsubst $(ECO_ROOT)/%,$(ECO_SRC)/%,$(wildcard $(ECO_ROOT)/tb/models/*.sv)) $(ECO_SRC)/tb/attr_decoder_tb.sv
ECO_BENCH_RUNS = $(BENCH_RUNS) start_error start_error_reset

.PHONY: eco_bench eco_bench_4state

eco_bench: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_ROOT) bench BENCH_SOURCES="$(ECO_BENCH_SOURCES)" \
	  BENCH_DIR=$(ECO_DIR)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)"

eco_bench_4state: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_ROOT) bench-4state BENCH_SOURCES="$(ECO_BENCH_SOURCES)" \
	  BENCH_4STATE_DIR=$(ECO_DIR)/bench_4state BENCH_RUNS="$(ECO_BENCH_RUNS)"

# Layout of metal revision 1
# The base's routed database, as make layout rebuilds it, takes the pin edits of
# eco/connections.tsv. The touched nets are routed with every other net held and
# spliced into the patched DEF, which becomes the variant's database for the
# flow's final report and GDS merge.
ECO_VARIANT = eco1
ECO_BASE_DB = $(ECO_RESULTS)/6_final.odb
ECO1_RESULTS = $(FLOW_DIR)/results/asap7/$(FLOW_DESIGN)/$(ECO_VARIANT)
ECO1_LOGS = $(FLOW_DIR)/logs/asap7/$(FLOW_DESIGN)/$(ECO_VARIANT)
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEF_FILES)
ECO_STAGE_FILES = $(addprefix $(ECO_ROOT)/eco/,connections.tsv metal_edit.tcl route_touched.tcl splice_nets.py metal_load.tcl)
ECO_ROUTE_THREADS ?= $(FLOW_THREADS)

.PHONY: eco_layout

$(STAMP_DIR)/eco1.hash: $(FLOW_DIR)/final.gds FORCE
	$(call content_stamp,$@,$(ECO_BASE_DB) $(ECO_RESULTS)/6_1_fill.sdc $(ECO_STAGE_FILES),$(ECO_ROUTE_THREADS))

$(ECO1_RESULTS)/6_1_fill.odb: $(STAMP_DIR)/eco1.hash
	@mkdir -p $(ECO_LAYOUT_DIR) $(ECO1_RESULTS) $(ECO1_LOGS)
	@echo "Moving the pins of the change on the base"
	@cd $(ECO_LAYOUT_DIR) && ECO_BASE_DB=$(ECO_BASE_DB) ECO_CONNECTIONS=$(ECO_ROOT)/eco/connections.tsv \
	  ECO_TOUCHED=touched.txt ECO_PATCHED_DEF=patched.def \
	  $(PNR_RUN) $(ECO_ROOT)/eco/metal_edit.tcl > edit.log 2>&1 || { grep FAIL edit.log || tail -20 edit.log; exit 1; }
	@grep -e "^Read" -e "^Touched" $(ECO_LAYOUT_DIR)/edit.log
	@echo "Routing the touched nets with every other net held"
	@cd $(ECO_LAYOUT_DIR) && ECO_LEFS="$(ECO_LEFS)" ECO_TOUCHED=touched.txt ECO_PATCHED_DEF=patched.def \
	  ECO_ROUTED_DEF=routed.def ECO_ROUTE_DRC=route_drc.rpt \
	  $(PNR_RUN) -threads $(ECO_ROUTE_THREADS) $(ECO_ROOT)/eco/route_touched.tcl > route.log 2>&1 \
	  || { grep FAIL route.log || tail -20 route.log; exit 1; }
	@grep -e "^Held" -e "Number of violations" $(ECO_LAYOUT_DIR)/route.log | tail -3
	@cd $(ECO_LAYOUT_DIR) && $(PYTHON) $(ECO_ROOT)/eco/splice_nets.py patched.def routed.def \
	  --touched touched.txt --out spliced.def
	@cd $(ECO_LAYOUT_DIR) && ECO_LEFS="$(ECO_LEFS)" ECO_DEF=spliced.def ECO_DB=$@ \
	  $(PNR_RUN) $(ECO_ROOT)/eco/metal_load.tcl > load.log 2>&1 || { tail -20 load.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Layout for sign-off, with the dates of the GDS fixed as for the base
$(ECO_DIR)/final.gds: $(ECO1_RESULTS)/6_final.gds
	cp $(ECO1_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO_DIR)/final.v
	$(PYTHON) $(ECO_ROOT)/scripts/gds_fixed_dates.py $(ECO_DIR)/final.gds
	$(KLAYOUT_PYTHON) $(ECO_ROOT)/eco/eco_picture.py $(ECO_DIR)/final.def --lef $(SYNTH_LEF_FILES) \
	  --connections $(ECO_ROOT)/eco/connections.tsv --touched $(ECO_LAYOUT_DIR)/touched.txt \
	  --out $(ECO_DIR)/change.png --width 400

eco_layout: $(ECO_DIR)/final.gds

# Chain definition with the used spare flop in its chain
ECO_CHAINS = $(ECO_DIR)/scan_chains.json
$(ECO_CHAINS): $(ECO_DIR)/final.gds $(FLOW_RESULTS)/scan_chains_cts.json $(ECO_ROOT)/eco/chains.py
	$(PYTHON) $(ECO_ROOT)/eco/chains.py $(FLOW_RESULTS)/scan_chains_cts.json --connections $(ECO_ROOT)/eco/connections.tsv \
	  --def $(ECO_DIR)/final.def --out $@

# Own checks on the metal revision 1 layout
# Each runs the base's check with the layout's files in place of the base's.
ECO1_DB = $(ECO1_RESULTS)/6_final.odb
ECO_DESIGN_RTL = $(shell cd $(ECO_ROOT) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_eco1.json"))["files"]))')
ECO_CHECK_VARS = FINAL_DEF=build/eco/final.def TARGETS_DIR=$(ECO_DIR)/targets \
  SPARE_USED=eco/connections.tsv \
  SCAN_DIR=$(ECO_DIR)/scan SCAN_ROUTED_DB=$(ECO1_DB) SCAN_ROUTED_DEF=$(ECO_DIR)/final.def SCAN_ROUTED_CHAINS=$(ECO_CHAINS) \
  XSIM_DIR=$(ECO_DIR)/reset_xsim XSIM_NETLIST=$(ECO_DIR)/final.v XSIM_RTL="$(ECO_DESIGN_RTL)" \
  HOLD_SIGNOFF=build/signoff/$(SIGNOFF_NAME_eco1_$(GRADE))-dense
ECO_CHECKS = targets targets_test spares spares_test hold_margin scan_check_routed scan_check_test scan_sim_routed scan_sim_test \
  reset_xsim reset_xsim_netlist
# The hints are the stages of the patched RTL's resynthesis. Stages begin at the
# RTL that their run read, and the base run's differ from the patched RTL at
# irq_level_q, which leaves the proof without a guide until its budget ends. The
# resynthesis keeps the base run's register names and clock gates, so its last
# stage still meets the layout's netlist.
ECO_EQUIV_VARS = EQUIV_DB=$(ECO1_DB) EQUIV_DIR=$(shell realpath -m $(ECO_DIR))/equiv \
  FLOW_RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) STAMP_DIR=$(ECO_DIR)/stamps \
  EQUIV_HINTS=$(ECO_SYNTH_DIR)/stages EQUIV_BYPASS_BUFFERS=1 \
  EQUIV_RENAME='spare_c063_flop=u_reg_file.error_enable_q$$$$_SDFFE_PP0P_'

.PHONY: eco_signoff_inputs eco_equiv eco_equiv_fault_test $(addprefix eco_,$(ECO_CHECKS))

$(addprefix eco_,$(ECO_CHECKS)): eco_%: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_ROOT) $* $(ECO_CHECK_VARS)

eco_signoff_inputs:
	$(MAKE) --no-print-directory -C $(ECO_ROOT) macro_libs
	$(MAKE) --no-print-directory -C $(ECO_ROOT) bumps $(ECO_CHECK_VARS)

# Equivalence of the layout's netlist with the patched RTL
eco_equiv: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_ROOT) equiv $(ECO_EQUIV_VARS)

# The fault test plants one changed gate before the change's new register in a
# copy of the layout's netlist, which the proof must then refute
eco_equiv_fault_test: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_ROOT) equiv_fault_test $(ECO_EQUIV_VARS) \
	  EQUIV_FAULT_PREFIX=u_reg_file.error_enable_q

# Equivalence of the patched RTL's resynthesized netlist with that RTL, the
# second step of a proof whose first is sign-off's equiv (layout against it)
eco_equiv_synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_ROOT) equiv EQUIV_DB=$(ECO_SYNTH_NETLIST) \
	  EQUIV_DIR=$(shell realpath -m $(ECO_DIR))/equiv_synth FLOW_RTL_FILES="$(ECO_RTL_FILES)" \
	  SYNTH_DIR=$(ECO_SYNTH_DIR) STAMP_DIR=$(ECO_DIR)/stamps

# The fault test plants one changed gate before the output register in the
# resynthesized netlist, which eco_equiv_synth must then fail to prove
eco_synth_fault: $(ECO_SYNTH_NETLIST)
	$(EQUIV_FAULT_RUN) $(ECO_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST).fault
	mv $(ECO_SYNTH_NETLIST).fault $(ECO_SYNTH_NETLIST)

.PHONY: eco_equiv_synth eco_synth_fault

# Setup at SS and hold at FF through the change in every mode, on the wires that
# the grade's sign-off run extracted
ECO_PATHS_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME_eco1_$(GRADE))-dense
eco_paths:
	@cd $(ECO_ROOT) && status=0; \
	for corner in SS FF; do \
	  for mode in func shift capture; do \
	    PATHS_DEF=build/eco/final.def PATHS_PARASITICS=$(ECO_PATHS_SIGNOFF)/parasitics/$$corner.spef \
	      PATHS_MODE=$$mode PATHS_GRADE=$(GRADE) PATHS_CORNER=$$corner PATHS_CONNECTIONS=eco/connections.tsv \
	      PLATFORM_DIR=$(ASAP7_DIR) $(PNR_RUN) eco/new_paths.tcl > $(ECO_DIR)/paths_$(GRADE)_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -e '^Worst' -e '^FAIL' $(ECO_DIR)/paths_$(GRADE)_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

.PHONY: eco_paths

# Reference model of the patched copy
eco_model_test: $(ECO_SRC)/applied
	cd $(ECO_SRC) && $(PYTHON) -m unittest model/test_model.py

.PHONY: eco_model_test

# Checksums of the metal revision 1 layout, as for the base
ECO_SUMS ?= $(ECO_ROOT)/runs/eco1_layers.sha256
eco_sums: $(ECO_DIR)/final.gds
	cd $(ECO_DIR) && sha256sum $(BASE_FILES) > $(ECO_SUMS)
	@cat $(ECO_SUMS)

eco_check: $(ECO_DIR)/final.gds
	cd $(ECO_DIR) && sha256sum -c $(ECO_SUMS)

.PHONY: eco_sums eco_check

# Runs of the change on the layout's netlist in four states, with the kit's
# cell models and timing checks off
ECO_NETLIST_RUNS = revision start_error start_error_reset
ECO_NETLIST_SIM_DIR = $(ECO_DIR)/bench_4state_netlist
ECO_CELL_MODELS = $(ECO_DIR)/reset_xsim/models/cells.f
ECO_NETLIST_SOURCES = $(ECO_SRC)/rtl/attr_pkg.sv $(patsubst $(ECO_ROOT)/%,$(ECO_SRC)/%,$(wildcard $(ECO_ROOT)/tb/models/*.sv)) \
  $(ECO_SRC)/tb/attr_decoder_tb.sv

eco_cell_models: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory -C $(ECO_ROOT) $(ECO_CELL_MODELS) $(ECO_CHECK_VARS)

eco_bench_4state_netlist: $(ECO_SRC)/applied eco_cell_models
	@$(MAKE) --no-print-directory -C $(ECO_ROOT) bench-4state-netlist NETLIST_4STATE_DIR=$(ECO_NETLIST_SIM_DIR) \
	  NETLIST_4STATE_NETLIST=$(ECO_DIR)/final.v NETLIST_4STATE_CELLS=$(ECO_CELL_MODELS) \
	  NETLIST_4STATE_SOURCES="$(ECO_NETLIST_SOURCES)" NETLIST_4STATE_RUNS="$(ECO_NETLIST_RUNS)"

.PHONY: eco_bench_4state_netlist eco_cell_models
