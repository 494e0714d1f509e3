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

# Pin connections of a metal change, whose spare flops join the routed chains.
# The base's list is empty.
SPARE_USED ?= $(SCAN_ROOT)/flow/spares_used.tsv
SPARE_UNUSED ?= $(SCAN_ROOT)/tests/cases/spares_used_bad.tsv
SCAN_USED_OPTION = --used $(SPARE_USED)

# The list's bad inputs are tested on the routed chains if the list uses a spare
# flop, which joins its chain at the metal change only. Other lists are tested on
# the placed chains, which CI builds without the routed layout. Set
# SCAN_LIST_LAYOUT=routed to test such a list on the routed chains.
SCAN_LIST_FLOPS = $(shell sed -n 's/^\(spare_c[0-9]*_flop\)\t.*/\1/p' $(SPARE_USED) 2>/dev/null | sort -u)
SCAN_LIST_LAYOUT ?= $(if $(SCAN_LIST_FLOPS),routed,placed)
SCAN_LIST_CHAINS_placed = $(SCAN_CHAINS)
SCAN_LIST_CHAINS_routed = $(SCAN_ROUTED_CHAINS)
SCAN_LIST_DEF_placed = $(SCAN_PLACED_DEF)
SCAN_LIST_DEF_routed = $(SCAN_ROUTED_DEF)
SCAN_LIST_DB_placed = $(SCAN_PLACED_DB)
SCAN_LIST_DB_routed = $(SCAN_ROUTED_DB)
SCAN_LIST_CHAINS = $(SCAN_LIST_CHAINS_$(SCAN_LIST_LAYOUT))
SCAN_LIST_DEF = $(SCAN_LIST_DEF_$(SCAN_LIST_LAYOUT))
SCAN_LIST_DB = $(SCAN_LIST_DB_$(SCAN_LIST_LAYOUT))
SCAN_LIST_NETLIST = $(SCAN_DIR)/$(SCAN_LIST_LAYOUT).v
SCAN_BAD_LISTS = unlisted_flop unused_listed $(if $(SCAN_LIST_FLOPS),used_left_out list_left_out)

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

# The check must fail on each faulty copy of the chain definition, on a spare flop
# in a chain that the list does not name, and on a list that names a spare flop
# still on its tie net, with that flop in no chain or planted in one. If the list
# uses a spare flop, it must also fail on the chains without it, and on a list
# that leaves it out.
SCAN_LIST_CASES = unlisted_flop unused_listed unused_in_chain $(if $(SCAN_LIST_FLOPS),used_left_out list_left_out)
scan_check_test: $(SCAN_PLACED_DB) $(SCAN_LIST_DB)
	@$(BAD_CHAINS) $(SCAN_CHAINS) --out $(SCAN_DIR)/bad_inputs $(BAD_CHAIN_CASES)
	@for case in $(BAD_CHAIN_CASES); do \
	  echo "Expecting the chain check to fail on $$case"; \
	  if $(CHECK_CHAINS) --chains $(SCAN_DIR)/bad_inputs/$$case.json --def $(SCAN_PLACED_DEF) > $(SCAN_DIR)/bad_inputs/$$case.log; then \
	    echo "FAIL: the chain check passed $$case"; exit 1; \
	  fi; \
	  grep -m 2 "^FAIL" $(SCAN_DIR)/bad_inputs/$$case.log; \
	done
	@mkdir -p $(SCAN_DIR)/bad_lists
	@$(BAD_CHAINS) $(SCAN_LIST_CHAINS) --out $(SCAN_DIR)/bad_lists --used $(SPARE_USED) --unused $(SPARE_UNUSED) \
	  $(SCAN_BAD_LISTS)
	@echo "Testing the list cases on the $(SCAN_LIST_LAYOUT) chains"
	@for case in $(SCAN_LIST_CASES); do \
	  case $$case in \
	    unlisted_flop) options="--chains $(SCAN_DIR)/bad_lists/unlisted_flop.json --used $(SPARE_USED)"; \
	      line="spare flop .* is in chain .*, and the list does not name it";; \
	    unused_listed) options="--chains $(SCAN_LIST_CHAINS) --used $(SCAN_DIR)/bad_lists/unused_listed.tsv"; \
	      line="used spare flop .* is in no chain";; \
	    unused_in_chain) options="--chains $(SCAN_DIR)/bad_lists/unlisted_flop.json --used $(SCAN_DIR)/bad_lists/unused_listed.tsv"; \
	      line="chain .*: spare_c[0-9]*_flop is clocked from spare_c[0-9]*_tie";; \
	    used_left_out) options="--chains $(SCAN_DIR)/bad_lists/used_left_out.json --used $(SPARE_USED)"; \
	      line="used spare flop .* is in no chain";; \
	    list_left_out) options="--chains $(SCAN_LIST_CHAINS) --used $(SCAN_DIR)/bad_lists/list_left_out.tsv"; \
	      line="spare flop .* is in chain .*, and the list does not name it";; \
	    *) echo "FAIL: no expected result for $$case"; exit 1;; \
	  esac; \
	  echo "Expecting the chain check to fail on $$case"; \
	  if $(CHECK_CHAINS) $$options --def $(SCAN_LIST_DEF) > $(SCAN_DIR)/bad_lists/$$case.log; then \
	    echo "FAIL: the chain check passed $$case"; exit 1; \
	  fi; \
	  grep -m 2 "^FAIL: $$line" $(SCAN_DIR)/bad_lists/$$case.log || { echo "FAIL: $$case does not fail on '$$line'"; exit 1; }; \
	done
	@echo "Bad chain definitions and lists: $(words $(BAD_CHAIN_CASES) $(SCAN_LIST_CASES)) failed as expected"

# Flush every chain from each phase counter state
scan_sim: $(SCAN_DIR)/placed.v
	$(SCAN_SHIFT_SIM) --chains $(SCAN_CHAINS) --netlist $(SCAN_DIR)/placed.v --work $(SCAN_DIR)/placed_sim

scan_sim_routed: $(SCAN_DIR)/routed.v
	$(SCAN_SHIFT_SIM) --chains $(SCAN_ROUTED_CHAINS) --netlist $(SCAN_DIR)/routed.v --work $(SCAN_DIR)/routed_sim $(SCAN_USED_OPTION)

# The simulation must fail on a definition with two flops swapped, on a netlist
# whose groups 0 and 1 share one clock enable, on a spare flop in a chain that the
# list does not name, and on a list that names a spare flop still on its tie net,
# with that flop in no chain or planted in one (then in the shift itself). If the
# list uses a spare flop, it must also fail on the chains without it, with the
# list and without it (then in the shift itself), and on a list that leaves it out.
SCAN_SIM_LIST_CASES = unlisted_flop unused_listed unused_in_chain \
  $(if $(SCAN_LIST_FLOPS),used_left_out list_left_out used_left_out_unlisted)
scan_sim_test: $(SCAN_DIR)/placed.v $(SCAN_LIST_NETLIST)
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
	@mkdir -p $(SCAN_DIR)/bad_lists
	@$(BAD_CHAINS) $(SCAN_LIST_CHAINS) --out $(SCAN_DIR)/bad_lists --used $(SPARE_USED) --unused $(SPARE_UNUSED) \
	  $(SCAN_BAD_LISTS)
	@echo "Testing the list cases on the $(SCAN_LIST_LAYOUT) netlist"
	@for case in $(SCAN_SIM_LIST_CASES); do \
	  case $$case in \
	    unlisted_flop) options="--chains $(SCAN_DIR)/bad_lists/unlisted_flop.json --used $(SPARE_USED)"; \
	      line="FAIL: chain .*: spare_c[0-9]*_flop is a spare flop that the list does not name";; \
	    unused_listed) options="--chains $(SCAN_LIST_CHAINS) --used $(SCAN_DIR)/bad_lists/unused_listed.tsv"; \
	      line="FAIL: used spare flop .* is in no chain";; \
	    unused_in_chain) options="--chains $(SCAN_DIR)/bad_lists/unlisted_flop.json --used $(SCAN_DIR)/bad_lists/unused_listed.tsv"; \
	      line="FAIL start 0";; \
	    used_left_out) options="--chains $(SCAN_DIR)/bad_lists/used_left_out.json --used $(SPARE_USED)"; \
	      line="FAIL: used spare flop .* is in no chain";; \
	    list_left_out) options="--chains $(SCAN_LIST_CHAINS) --used $(SCAN_DIR)/bad_lists/list_left_out.tsv"; \
	      line="FAIL: chain .*: spare_c[0-9]*_flop is a spare flop that the list does not name";; \
	    used_left_out_unlisted) options="--chains $(SCAN_DIR)/bad_lists/used_left_out.json"; \
	      line="FAIL start 0";; \
	    *) echo "FAIL: no expected result for $$case"; exit 1;; \
	  esac; \
	  echo "Expecting the shift simulation to fail on $$case"; \
	  if $(SCAN_SHIFT_SIM) $$options --netlist $(SCAN_LIST_NETLIST) --work $(SCAN_DIR)/list_sim --starts 0 \
	      > $(SCAN_DIR)/bad_lists/$${case}_sim.log; then \
	    echo "FAIL: the shift simulation passed $$case"; exit 1; \
	  fi; \
	  grep -m 3 "$$line" $(SCAN_DIR)/bad_lists/$${case}_sim.log || { echo "FAIL: $$case does not fail on '$$line'"; exit 1; }; \
	done
	@echo "Bad inputs: the shift simulation failed on all $(words swapped shared_enable $(SCAN_SIM_LIST_CASES)) as expected"

include $(SCAN_ROOT)/tools/reset_xsim.mk

scan: scan_check scan_check_test scan_sim scan_sim_test reset_xsim reset_xsim_netlist reset_xsim_test
