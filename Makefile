# Attribute decoder build

PYTHON ?= python3
BUILD ?= build

# Speed grade of the sign-off and the bench: LPDDR5X-8000 or LPDDR5X-8533.
# Both grades sign off the one layout, which is built for the 8533 grade.
GRADES = 8000 8533
GRADE ?= 8000
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), and must be one of $(GRADES))
endif
CORE_PERIOD_NS_8000 = 1.0
CORE_PERIOD_NS_8533 = 0.9375

SIGNOFF_NAME_8000 = attr_decoder
SIGNOFF_NAME_8533 = attr_decoder_8533
SIGNOFF_NAME = $(SIGNOFF_NAME_$(GRADE))
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
BENCH_PERIOD_NS = $(CORE_PERIOD_NS_$(GRADE))

.PHONY: all cases model-test bench ci signoff signoff_run signoff_inputs own_checks clean

all: bench

# reference model and cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest model/test_model.py

include tb/bench.mk
include tests/new_line_mutants/mutants.mk
include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include tools/req_pulse.mk
include scripts/targets.mk
include scripts/scan.mk
include scripts/reports.mk
include tools/equiv.mk
include tb/netlist_runs.mk

# checks run on every landing
ci:
	./scripts/ci.sh

# Whole sign-off of one grade from a clean checkout: layout, both power variants,
# own scripts. SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that
# moves the figures.
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS ?=

# The routed netlist of the shift simulation is built first, because a planted
# fault of the sign-off run damages it.
signoff: layout signoff_inputs $(SCAN_DIR)/routed.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D variant=shift --out $(BUILD)/signoff/$(SIGNOFF_NAME)-shift-ir --only power,ir
	$(MAKE) --no-print-directory -k own_checks GRADE=$(GRADE)

own_checks: targets targets_test spares spares_test hold_margin register_paths scan_check_routed scan_check_test scan_sim_routed \
  scan_sim_test bench-4state reset_xsim reset_xsim_netlist req_pulse req_pulse_test bench_4state_netlist equiv equiv_fault_test

clean:
	rm -rf $(BUILD)/*
