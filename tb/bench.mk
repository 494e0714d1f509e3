# Testbench build and runs

BUILD ?= build
PYTHON ?= python3
BENCH_DIR ?= $(BUILD)/bench
BENCH_JOBS ?= 4
BENCH_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS ?= $(wildcard tb/models/*.sv)
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MODELS) tb/attr_decoder_tb.sv

# The RTL instantiates a few kit cells (clock gates and muxes). Their models
# are read from the PDK as libraries.
FLOW_HOME ?= /opt/orfs/flow
BENCH_CELLS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
BENCH_BINARY = $(BENCH_DIR)/obj/attr_decoder_tb

# runs, as the sign-off bench list gives them
BENCH_RUNS = workload chain random edge backpressure params core_reset cfg_reset shift revision start_error start_error_reset
BENCH_ARGS_random = +seed=1
BENCH_ARGS_backpressure = +seed=2

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_CELLS)
	@echo "== building the testbench"
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module attr_decoder_tb -Mdir $(BENCH_DIR)/obj -o attr_decoder_tb \
	  $(BENCH_SOURCES) $(addprefix -v ,$(BENCH_CELLS)) > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# Each run passes when its log ends with BENCH PASS, before the simulator's
# own closing lines.
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	@echo "== run $*"
	@$(BENCH_BINARY) +test=$* $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FIGURE|ERROR|BENCH)' $(BENCH_DIR)/$*.log; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then echo "run $* failed, see $(BENCH_DIR)/$*.log"; exit 1; fi

bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
