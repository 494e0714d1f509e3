# Bench runs on the layout's netlist

# The runs of the register file's function, in four states with the kit's
# cell models and timing checks off
NETLIST_RUNS = revision start_error start_error_reset
NETLIST_RUNS_DIR = $(BUILD)/bench_4state_netlist
NETLIST_RUNS_NETLIST = $(BUILD)/flow/final.v
NETLIST_RUNS_SOURCES = rtl/attr_pkg.sv $(BENCH_MODELS) tb/attr_decoder_tb.sv

$(NETLIST_RUNS_DIR)/models/cells.f: $(NETLIST_RUNS_NETLIST) scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py $(NETLIST_RUNS_NETLIST) --out $(NETLIST_RUNS_DIR)/models

bench_4state_netlist: $(NETLIST_RUNS_DIR)/models/cells.f
	@$(MAKE) --no-print-directory bench-4state-netlist NETLIST_4STATE_DIR=$(NETLIST_RUNS_DIR) \
	  NETLIST_4STATE_NETLIST=$(NETLIST_RUNS_NETLIST) NETLIST_4STATE_CELLS=$(NETLIST_RUNS_DIR)/models/cells.f \
	  NETLIST_4STATE_SOURCES="$(NETLIST_RUNS_SOURCES)" NETLIST_4STATE_RUNS="$(NETLIST_RUNS)"

.PHONY: bench_4state_netlist
