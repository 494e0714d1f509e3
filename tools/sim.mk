# Four-state bench runs in Poppy

POPPY ?= poppy
BENCH_4STATE_DIR ?= $(BUILD)/bench_4state
BENCH_4STATE_SEED ?= 1

.PHONY: bench-4state $(addprefix bench-4state-,$(BENCH_RUNS))

# Every bench run from unknown initial state, the memory models included
bench-4state: $(addprefix bench-4state-,$(BENCH_RUNS))
	@echo "four-state: every run passed"

$(BENCH_4STATE_DIR)/files.f: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_4STATE_DIR)
	@printf '%s\n' $(BENCH_SOURCES) $(addprefix -v ,$(BENCH_CELLS)) > $@

$(addprefix bench-4state-,$(BENCH_RUNS)): bench-4state-%: $(BENCH_4STATE_DIR)/files.f
	@echo "== four-state run $*"
	@$(POPPY) sim -f $< --top attr_decoder_tb --seed $(BENCH_4STATE_SEED) \
	  +test=$* $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_4STATE_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FIGURE|ERROR|BENCH)' $(BENCH_4STATE_DIR)/$*.log | head -5; \
	  last=$$(grep -E '^BENCH' $(BENCH_4STATE_DIR)/$*.log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then echo "four-state run $* failed"; exit 1; fi

# Bench runs on a netlist
# The caller names the netlist, the list of the kit's cell models, the bench
# files and the runs. Timing checks are off, since the netlist has no delays.
NETLIST_4STATE_DIR ?= $(BUILD)/bench_4state_netlist
NETLIST_4STATE_NETLIST ?=
NETLIST_4STATE_CELLS ?=
NETLIST_4STATE_SOURCES ?=
NETLIST_4STATE_RUNS ?=

bench-4state-netlist:
	@test -n "$(NETLIST_4STATE_RUNS)" && test -f "$(NETLIST_4STATE_NETLIST)" && test -f "$(NETLIST_4STATE_CELLS)" \
	  || { echo "FAIL: four-state netlist runs need a netlist, its cell list and runs"; exit 1; }
	@mkdir -p $(NETLIST_4STATE_DIR)
	@status=0; for run in $(NETLIST_4STATE_RUNS); do \
	  echo "== four-state run $$run on $(NETLIST_4STATE_NETLIST)"; \
	  $(POPPY) sim $(NETLIST_4STATE_NETLIST) -f $(NETLIST_4STATE_CELLS) -nospecify $(NETLIST_4STATE_SOURCES) \
	    --top attr_decoder_tb --seed $(BENCH_4STATE_SEED) --threads 3 +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $(NETLIST_4STATE_DIR)/$$run.log 2>&1; \
	  code=$$?; \
	  grep -E '^(ERROR|BENCH)' $(NETLIST_4STATE_DIR)/$$run.log | head -5; \
	  last=$$(grep -E '^BENCH' $(NETLIST_4STATE_DIR)/$$run.log | tail -1); \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then echo "four-state run $$run on the netlist failed"; status=1; fi; \
	done; \
	exit $$status

.PHONY: bench-4state-netlist
