# Scan chain checks and simulations

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef PNR_RUN
include $(SCAN_ROOT)/tools/tools.mk
endif

PYTHON ?= python3
SCAN_THREADS ?= 3
SCAN_DIR = $(SCAN_ROOT)/build/scan
SCAN_FLOW_RESULTS = $(SCAN_ROOT)/build/flow/results/asap7/attr_decoder

# Chains as stitched after global placement and as ordered on the clock tree,
# and the layouts that carry them
SCAN_CHAINS ?= $(SCAN_FLOW_RESULTS)/base/scan_chains.json
SCAN_ROUTED_CHAINS ?= $(SCAN_FLOW_RESULTS)/base/scan_chains_cts.json
SCAN_PLACED_DB ?= $(SCAN_FLOW_RESULTS)/base/3_place.odb
SCAN_PLACED_DEF ?= $(SCAN_FLOW_RESULTS)/base/3_5_place_dp.def
SCAN_ROUTED_DB ?= $(SCAN_FLOW_RESULTS)/eco/6_final.odb
SCAN_ROUTED_DEF ?= $(SCAN_ROOT)/build/flow/final.def

CHECK_CHAINS = $(PYTHON) $(SCAN_ROOT)/scripts/check_chains.py
SCAN_SHIFT_SIM = $(PYTHON) $(SCAN_ROOT)/scripts/scan_shift_sim --threads $(SCAN_THREADS)
BAD_CHAINS = $(PYTHON) $(SCAN_ROOT)/tests/scan_shift/bad_chains.py
BAD_CHAIN_CASES = swapped meta_end short_chain wrong_group

.PHONY: scan scan_check scan_check_routed scan_check_test scan_sim scan_sim_routed scan_sim_test

# Netlists of the placed and the routed layout
$(SCAN_DIR)/placed.v: $(SCAN_PLACED_DB) $(SCAN_ROOT)/scripts/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	@echo "Writing the placed netlist"
	@NETLIST_DB=$(SCAN_PLACED_DB) NETLIST_FILE=$@.new $(PNR_RUN) $(SCAN_ROOT)/scripts/write_netlist.tcl > $(SCAN_DIR)/placed_netlist.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/placed_netlist.log; exit 1; }
	@mv $@.new $@

$(SCAN_DIR)/routed.v: $(SCAN_ROUTED_DB) $(SCAN_ROOT)/scripts/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	@echo "Writing the routed netlist"
	@NETLIST_DB=$(SCAN_ROUTED_DB) NETLIST_FILE=$@.new $(PNR_RUN) $(SCAN_ROOT)/scripts/write_netlist.tcl > $(SCAN_DIR)/routed_netlist.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/routed_netlist.log; exit 1; }
	@mv $@.new $@

# Chain structure against the layouts
scan_check: $(SCAN_PLACED_DB)
	$(CHECK_CHAINS) --chains $(SCAN_CHAINS) --def $(SCAN_PLACED_DEF)

scan_check_routed: $(SCAN_ROUTED_DB)
	$(CHECK_CHAINS) --chains $(SCAN_ROUTED_CHAINS) --def $(SCAN_ROUTED_DEF)

# The check must fail on each faulty copy of the chain definition
scan_check_test: $(SCAN_PLACED_DB)
	@$(BAD_CHAINS) $(SCAN_CHAINS) --out $(SCAN_DIR)/bad_inputs $(BAD_CHAIN_CASES)
	@for case in $(BAD_CHAIN_CASES); do \
	  echo "Expecting the chain check to fail on $$case"; \
	  if $(CHECK_CHAINS) --chains $(SCAN_DIR)/bad_inputs/$$case.json --def $(SCAN_PLACED_DEF) > $(SCAN_DIR)/bad_inputs/$$case.log; then \
	    echo "FAIL: the chain check passed $$case"; exit 1; \
	  fi; \
	  grep -m 2 "^FAIL" $(SCAN_DIR)/bad_inputs/$$case.log; \
	done
	@echo "Bad chain definitions: $(words $(BAD_CHAIN_CASES)) failed as expected"

# Flush every chain from each phase counter state
scan_sim: $(SCAN_DIR)/placed.v
	$(SCAN_SHIFT_SIM) --chains $(SCAN_CHAINS) --netlist $(SCAN_DIR)/placed.v --work $(SCAN_DIR)/placed_sim

scan_sim_routed: $(SCAN_DIR)/routed.v
	$(SCAN_SHIFT_SIM) --chains $(SCAN_ROUTED_CHAINS) --netlist $(SCAN_DIR)/routed.v --work $(SCAN_DIR)/routed_sim

# The simulation must fail on a definition with two flops swapped, and on a
# netlist whose groups 0 and 1 share one clock enable
scan_sim_test: $(SCAN_DIR)/placed.v
	@$(BAD_CHAINS) $(SCAN_CHAINS) --out $(SCAN_DIR)/bad_inputs swapped
	@echo "Expecting the shift simulation to fail on swapped"
	@if $(SCAN_SHIFT_SIM) --chains $(SCAN_DIR)/bad_inputs/swapped.json --netlist $(SCAN_DIR)/placed.v \
	    --work $(SCAN_DIR)/placed_sim --starts 0 > $(SCAN_DIR)/bad_inputs/swapped_sim.log; then \
	  echo "FAIL: the shift simulation passed swapped"; exit 1; \
	fi
	@grep -m 3 "FAIL" $(SCAN_DIR)/bad_inputs/swapped_sim.log
	@$(PYTHON) $(SCAN_ROOT)/tests/scan_shift/bad_netlist.py $(SCAN_DIR)/placed.v --out $(SCAN_DIR)/bad_inputs/shared_enable.v
	@echo "Expecting the shift simulation to fail on shared_enable"
	@if $(SCAN_SHIFT_SIM) --chains $(SCAN_CHAINS) --netlist $(SCAN_DIR)/bad_inputs/shared_enable.v \
	    --work $(SCAN_DIR)/shared_enable_sim --starts 0 > $(SCAN_DIR)/bad_inputs/shared_enable_sim.log; then \
	  echo "FAIL: the shift simulation passed shared_enable"; exit 1; \
	fi
	@grep -m 3 "FAIL" $(SCAN_DIR)/bad_inputs/shared_enable_sim.log
	@echo "Bad inputs: the shift simulation failed on both as expected"

include $(SCAN_ROOT)/tools/reset_xsim.mk

scan: scan_check scan_check_test scan_sim scan_sim_test reset_xsim reset_xsim_netlist reset_xsim_test
