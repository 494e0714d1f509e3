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

# Layout: the release 1.2 base, or metal revision 1 on its base layers
LAYOUTS = base eco1
LAYOUT ?= base
ifeq ($(filter $(LAYOUT),$(LAYOUTS)),)
$(error LAYOUT is $(LAYOUT), and must be one of $(LAYOUTS))
endif
SIGNOFF_NAME_base_8000 = attr_decoder
SIGNOFF_NAME_base_8533 = attr_decoder_8533
SIGNOFF_NAME_eco1_8000 = attr_decoder_eco1
SIGNOFF_NAME_eco1_8533 = attr_decoder_eco1_8533
SIGNOFF_NAME = $(SIGNOFF_NAME_$(LAYOUT)_$(GRADE))

# Views and reports of metal revision 1, the layout that ships from release 1.3
ifeq ($(LAYOUT),eco1)
VIEW_VARIANT = eco1
VIEW_LAYOUT_DIR = $(CURDIR)/build/eco
VIEW_CHAINS = $(CURDIR)/build/eco/scan_chains.json
VIEWS_DIR = $(CURDIR)/build/eco/views
REPORTS_DIR = build/eco/reports/$(GRADE)
REPORT_DEF = build/eco/final.def
FINAL_DEF = build/eco/final.def
TARGETS_DIR = $(CURDIR)/build/eco/targets
endif
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
BENCH_PERIOD_NS = $(CORE_PERIOD_NS_$(GRADE))

.PHONY: all cases model-test bench ci signoff signoff_run own_checks clean \
  signoff_inputs_base signoff_inputs_eco1 own_checks_base own_checks_eco1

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
include eco/eco.mk

# checks run on every landing
ci:
	./scripts/ci.sh

# Whole sign-off of one grade from a clean checkout: layout, both power variants,
# own scripts. SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that
# moves the figures.
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS ?=

# The routed netlist of the shift simulation is built first, because a planted
# fault of the sign-off run damages it. The metal revision 1 layout is made from
# the base, which is built first.
signoff: signoff_inputs_$(LAYOUT)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) -D variant=shift --out $(BUILD)/signoff/$(SIGNOFF_NAME)-shift-ir --only power,ir
	$(MAKE) --no-print-directory -k own_checks_$(LAYOUT) GRADE=$(GRADE)

signoff_inputs_base: layout signoff_inputs $(SCAN_DIR)/routed.v

signoff_inputs_eco1: layout eco_layout eco_synth $(ECO_CHAINS)
	$(MAKE) --no-print-directory eco_signoff_inputs
	$(MAKE) --no-print-directory $(ECO_DIR)/scan/routed.v $(ECO_CHECK_VARS)

own_checks: own_checks_$(LAYOUT)

own_checks_base: targets targets_test spares spares_test hold_margin scan_check_routed scan_sim_routed bench-4state reset_xsim reset_xsim_netlist equiv

# The layout's netlist is proved equal to the patched RTL directly by eco_equiv,
# and in two steps by sign-off's equiv and eco_equiv_synth.
own_checks_eco1: $(addprefix eco_,$(ECO_CHECKS)) eco_bench_4state eco_bench_4state_netlist eco_equiv eco_equiv_synth

clean:
	rm -rf $(BUILD)/*
