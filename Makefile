# Attribute decoder build

PYTHON ?= python3
BUILD ?= build
SIGNOFF_CONFIG := signoff/attr_decoder.toml

.PHONY: all cases model-test bench ci signoff signoff_run own_checks clean

all: bench

# reference model and cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest model/test_model.py

include tb/bench.mk
include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include scripts/targets.mk
include scripts/scan.mk
include scripts/reports.mk
include tools/equiv.mk

# checks run on every landing
ci:
	./scripts/ci.sh

# Whole sign-off from a clean checkout: layout, both power variants, own scripts.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS ?=

# The routed netlist of the shift simulation is built first, because a planted
# fault of the sign-off run damages it.
signoff: layout signoff_inputs $(SCAN_DIR)/routed.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D variant=shift --out $(BUILD)/signoff/attr_decoder-shift-ir --only power,ir
	$(MAKE) --no-print-directory -k own_checks

own_checks: targets targets_test scan_check_routed scan_sim_routed bench-4state reset_xsim reset_xsim_netlist equiv

clean:
	rm -rf $(BUILD)/*
