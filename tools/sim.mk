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
