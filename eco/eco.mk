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
ECO_BENCH_RUNS = $(BENCH_RUNS)

.PHONY: eco_bench eco_bench_4state

eco_bench: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_ROOT) bench BENCH_SOURCES="$(ECO_BENCH_SOURCES)" \
	  BENCH_DIR=$(ECO_DIR)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)"

eco_bench_4state: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -C $(ECO_ROOT) bench-4state BENCH_SOURCES="$(ECO_BENCH_SOURCES)" \
	  BENCH_4STATE_DIR=$(ECO_DIR)/bench_4state BENCH_RUNS="$(ECO_BENCH_RUNS)"
