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

# Pin connections of a metal change, whose spare flops join the routed chains
SPARE_USED ?=
SCAN_USED_OPTION = $(if $(SPARE_USED),--used $(SPARE_USED))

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
	$(CHECK_CHAINS) --chains $(SCAN_ROUTED_CHAINS) --def $(SCAN_ROUTED_DEF) $(SCAN_USED_OPTION)

# The check must fail on each faulty copy of the chain definition. With a metal
# change it must also fail on the routed chains without the used spare flop, and
# on a connection list that leaves that flop out.
scan_check_test: $(SCAN_PLACED_DB) $(if $(SPARE_USED),$(SCAN_ROUTED_DB))
	@$(BAD_CHAINS) $(SCAN_CHAINS) --out $(SCAN_DIR)/bad_inputs $(BAD_CHAIN_CASES)
	@for case in $(BAD_CHAIN_CASES); do \
	  echo "Expecting the chain check to fail on $$case"; \
	  if $(CHECK_CHAINS) --chains $(SCAN_DIR)/bad_inputs/$$case.json --def $(SCAN_PLACED_DEF) > $(SCAN_DIR)/bad_inputs/$$case.log; then \
	    echo "FAIL: the chain check passed $$case"; exit 1; \
	  fi; \
	  grep -m 2 "^FAIL" $(SCAN_DIR)/bad_inputs/$$case.log; \
	done
ifneq ($(SPARE_USED),)
	@$(BAD_CHAINS) $(SCAN_ROUTED_CHAINS) --out $(SCAN_DIR)/bad_inputs --used $(SPARE_USED) used_left_out unlisted_flop
	@echo "Expecting the chain check to fail on used_left_out"
	@if $(CHECK_CHAINS) --chains $(SCAN_DIR)/bad_inputs/used_left_out.json --def $(SCAN_ROUTED_DEF) --used $(SPARE_USED) \
	    > $(SCAN_DIR)/bad_inputs/used_left_out.log; then \
	  echo "FAIL: the chain check passed used_left_out"; exit 1; \
	fi
	@grep -m 2 "^FAIL" $(SCAN_DIR)/bad_inputs/used_left_out.log
	@echo "Expecting the chain check to fail on unlisted_flop"
	@if $(CHECK_CHAINS) --chains $(SCAN_ROUTED_CHAINS) --def $(SCAN_ROUTED_DEF) --used $(SCAN_DIR)/bad_inputs/unlisted_flop.tsv \
	    > $(SCAN_DIR)/bad_inputs/unlisted_flop.log; then \
	  echo "FAIL: the chain check passed unlisted_flop"; exit 1; \
	fi
	@grep -m 2 "^FAIL" $(SCAN_DIR)/bad_inputs/unlisted_flop.log
	@echo "Bad chain definitions and lists: $(words $(BAD_CHAIN_CASES) used_left_out unlisted_flop) failed as expected"
else
	@echo "Bad chain definitions: $(words $(BAD_CHAIN_CASES)) failed as expected"
endif

# Flush every chain from each phase counter state
scan_sim: $(SCAN_DIR)/placed.v
	$(SCAN_SHIFT_SIM) --chains $(SCAN_CHAINS) --netlist $(SCAN_DIR)/placed.v --work $(SCAN_DIR)/placed_sim

scan_sim_routed: $(SCAN_DIR)/routed.v
	$(SCAN_SHIFT_SIM) --chains $(SCAN_ROUTED_CHAINS) --netlist $(SCAN_DIR)/routed.v --work $(SCAN_DIR)/routed_sim $(SCAN_USED_OPTION)

# The simulation must fail on a definition with two flops swapped, and on a
# netlist whose groups 0 and 1 share one clock enable. With a metal change it
# must also fail on the routed chains without the used spare flop, with the list
# and without it (then in the shift itself), and on a list that leaves it out.
scan_sim_test: $(SCAN_DIR)/placed.v $(if $(SPARE_USED),$(SCAN_DIR)/routed.v)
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
ifneq ($(SPARE_USED),)
	@$(BAD_CHAINS) $(SCAN_ROUTED_CHAINS) --out $(SCAN_DIR)/bad_inputs --used $(SPARE_USED) used_left_out unlisted_flop
	@for bad in used_left_out unlisted_flop used_left_out_unlisted; do \
	  case $$bad in \
	    used_left_out) options="--chains $(SCAN_DIR)/bad_inputs/used_left_out.json --used $(SPARE_USED)";; \
	    unlisted_flop) options="--chains $(SCAN_ROUTED_CHAINS) --used $(SCAN_DIR)/bad_inputs/unlisted_flop.tsv";; \
	    used_left_out_unlisted) options="--chains $(SCAN_DIR)/bad_inputs/used_left_out.json";; \
	  esac; \
	  echo "Expecting the shift simulation to fail on $$bad"; \
	  if $(SCAN_SHIFT_SIM) $$options --netlist $(SCAN_DIR)/routed.v --work $(SCAN_DIR)/left_out_sim --starts 0 \
	      > $(SCAN_DIR)/bad_inputs/$${bad}_sim.log; then \
	    echo "FAIL: the shift simulation passed $$bad"; exit 1; \
	  fi; \
	  grep -m 3 "FAIL" $(SCAN_DIR)/bad_inputs/$${bad}_sim.log; \
	done
	@echo "Bad inputs: the shift simulation failed on all five as expected"
else
	@echo "Bad inputs: the shift simulation failed on both as expected"
endif

include $(SCAN_ROOT)/tools/reset_xsim.mk

scan: scan_check scan_check_test scan_sim scan_sim_test reset_xsim reset_xsim_netlist reset_xsim_test
