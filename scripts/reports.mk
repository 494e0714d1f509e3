# Timing and IR reports by mode, from the sign-off runs

REPORTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3
PYTHON_EXE ?= python3
REPORTS_DIR ?= build/reports/$(GRADE)
REPORT_MODES = func shift capture
REPORT_DEF ?= build/flow/final.def
REPORT_SIGNOFF = build/signoff/$(SIGNOFF_NAME)-dense
REPORT_SOURCES = signoff/bumps.toml

# Workloads of the static drop: the dense slices in func, random-data shift
IR_WORKLOADS = dense:$(SIGNOFF_NAME)-dense shift:$(SIGNOFF_NAME)-shift-ir

.PHONY: reports

reports: leakage
	@cd $(REPORTS_ROOT) && rm -rf $(REPORTS_DIR) && mkdir -p $(REPORTS_DIR)
	cd $(REPORTS_ROOT) && $(PYTHON) scripts/mode_reports.py --signoff $(REPORT_SIGNOFF) --def $(REPORT_DEF) \
	  --modes $(REPORT_MODES) --out $(REPORTS_DIR)
	@cd $(REPORTS_ROOT) && for workload in $(IR_WORKLOADS); do \
	  name=$${workload%%:*}; folder=build/signoff/$${workload#*:}; \
	  test $(REPORT_DEF) -ot $$folder/report.json \
	    || { echo "FAIL: $$folder/report.json is missing or older than $(REPORT_DEF)"; exit 1; }; \
	  echo "$(PYTHON_EXE) scripts/drop_map.py --ir $$folder/ir --workload $$name"; \
	  $(PYTHON_EXE) scripts/drop_map.py --ir $$folder/ir --workload $$name \
	    --def $(REPORT_DEF) --sources $(REPORT_SOURCES) --out $(REPORTS_DIR) || exit 1; \
	done
	cd $(REPORTS_ROOT) && $(PYTHON) scripts/power_summary.py --leakage $(TARGETS_DIR)/leakage.txt \
	  --signoff $(foreach workload,$(IR_WORKLOADS),build/signoff/$(lastword $(subst :, ,$(workload)))) \
	  --out $(REPORTS_DIR)/power.txt
	@ls -l $(REPORTS_ROOT)/$(REPORTS_DIR)
