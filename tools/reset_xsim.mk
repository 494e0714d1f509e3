# Four-state reset simulation in poppy

XSIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
XSIM_EXE ?= poppy
XSIM_THREADS ?= 3
XSIM_DIR = $(XSIM_ROOT)/build/scan/reset_xsim
XSIM_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
XSIM_NETLIST ?= $(XSIM_ROOT)/build/synth/attr_decoder.v

XSIM_RTL = $(shell cd $(XSIM_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XSIM_KIT_CELLS = $(filter-out %/dff.v,$(wildcard $(XSIM_PLATFORM)/verilog/stdcell/*.v))
XSIM_SRAMS = $(XSIM_ROOT)/tb/models/fakeram_256x128.sv $(XSIM_ROOT)/tb/models/fakeram_256x64.sv
XSIM_TB = $(XSIM_ROOT)/tests/reset_xsim/reset_xsim_tb.sv

# Four states are poppy's default. A fixed seed and thread count keep runs alike.
XSIM_RUN = $(XSIM_EXE) sim --top reset_xsim_tb --seed 1 --threads $(XSIM_THREADS) --cache $(XSIM_DIR)/cache

# Run one simulation into $(1).log and pass only on its PASS line and exit status
define xsim_check
	@mkdir -p $(XSIM_DIR)
	@echo "Four-state reset simulation: $(2)"
	@cd $(XSIM_ROOT) && $(XSIM_RUN) $(3) > $(XSIM_DIR)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E '^(reset_xsim|ERROR)' $(XSIM_DIR)/$(1).log | head -20; \
	  if [ $$status -ne 0 ] || ! grep -q '^reset_xsim: PASS$$' $(XSIM_DIR)/$(1).log; then \
	    echo "Four-state reset simulation of the $(2): FAIL, see $(XSIM_DIR)/$(1).log"; exit 1; \
	  fi
	@echo "Four-state reset simulation of the $(2): PASS"
endef

.PHONY: reset_xsim reset_xsim_netlist reset_xsim_test

reset_xsim:
	$(call xsim_check,rtl,RTL,$(XSIM_RTL) $(XSIM_SRAMS) $(XSIM_TB) $(addprefix -v ,$(XSIM_KIT_CELLS)))

# The netlist runs with the kit's cell models, timing checks off
$(XSIM_DIR)/models/cells.f: $(XSIM_NETLIST) $(XSIM_ROOT)/scripts/cell_models.py
	python3 $(XSIM_ROOT)/scripts/cell_models.py $(XSIM_NETLIST) --out $(XSIM_DIR)/models

reset_xsim_netlist: $(XSIM_DIR)/models/cells.f
	$(call xsim_check,netlist,synthesized netlist,$(XSIM_NETLIST) $(XSIM_TB) -f $(XSIM_DIR)/models/cells.f -nospecify)

# The check must fail when the resets are never asserted
reset_xsim_test:
	@mkdir -p $(XSIM_DIR)
	@echo "Expecting the four-state reset simulation to fail without a reset"
	@cd $(XSIM_ROOT) && $(XSIM_RUN) $(XSIM_RTL) $(XSIM_SRAMS) $(XSIM_TB) $(addprefix -v ,$(XSIM_KIT_CELLS)) +no_reset \
	    > $(XSIM_DIR)/no_reset.log 2>&1; \
	  if [ $$? -eq 0 ] || ! grep -q -E '^reset_xsim: [0-9]+ samples, [1-9][0-9]* unknown' $(XSIM_DIR)/no_reset.log; then \
	    echo "FAIL: the four-state reset simulation did not report the unknown outputs"; exit 1; \
	  fi
	@grep -m 3 -E '^(ERROR [0-9]|reset_xsim: [0-9])' $(XSIM_DIR)/no_reset.log
	@echo "Without a reset: failed as expected"
