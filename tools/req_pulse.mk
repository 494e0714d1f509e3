# Request pulse filter bench in poppy

REQ_PULSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REQ_PULSE_EXE ?= poppy
REQ_PULSE_THREADS ?= 2
REQ_PULSE_PERIODS ?= 1.0 0.9375
REQ_PULSE_DIR = $(REQ_PULSE_ROOT)/build/req_pulse
REQ_PULSE_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

REQ_PULSE_KIT_CELLS = $(filter-out %/dff.v,$(wildcard $(REQ_PULSE_PLATFORM)/verilog/stdcell/*.v))
REQ_PULSE_SOURCES = $(addprefix $(REQ_PULSE_ROOT)/rtl/,attr_pkg.sv sync_cell.sv metal_revision.sv)
REQ_PULSE_TB = $(REQ_PULSE_ROOT)/tests/req_pulse/req_pulse_tb.sv
REQ_PULSE_UNFILTERED = $(REQ_PULSE_DIR)/unfiltered/reg_file.sv

# A fixed seed and thread count keep runs alike
REQ_PULSE_RUN = $(REQ_PULSE_EXE) sim --top req_pulse_tb --seed 1 --threads $(REQ_PULSE_THREADS) \
  --build-threads $(REQ_PULSE_THREADS) --cache $(REQ_PULSE_DIR)/cache \
  $(REQ_PULSE_SOURCES) $(REQ_PULSE_TB) $(addprefix -v ,$(REQ_PULSE_KIT_CELLS))

.PHONY: req_pulse req_pulse_test

# Run the bench at each period and pass only on its PASS line and exit status
req_pulse:
	@mkdir -p $(REQ_PULSE_DIR)
	@status=0; \
	for period in $(REQ_PULSE_PERIODS); do \
	  log=$(REQ_PULSE_DIR)/rtl_$$period.log; \
	  echo "Request pulse bench at $$period ns on the RTL"; \
	  $(REQ_PULSE_RUN) $(REQ_PULSE_ROOT)/rtl/reg_file.sv +period_ns=$$period > $$log 2>&1; \
	  code=$$?; \
	  grep -E '^(req_pulse|ERROR)' $$log | head -30; \
	  if [ $$code -ne 0 ] || ! grep -q '^req_pulse: PASS$$' $$log; then \
	    echo "Request pulse bench at $$period ns: FAIL, see $$log"; status=1; \
	  else \
	    echo "Request pulse bench at $$period ns: PASS"; \
	  fi; \
	done; \
	exit $$status

# Remove the two-cycle filter from a copy of the register file
$(REQ_PULSE_UNFILTERED): $(REQ_PULSE_ROOT)/rtl/reg_file.sv
	@mkdir -p $(dir $@)
	sed -e '/assign capture/s/req_held_q & //' $< > $@
	@if grep -q 'assign capture.*req_held_q' $@ || cmp -s $< $@; then \
	  echo "FAIL: the filter term was not found in the capture of $<"; rm -f $@; exit 1; \
	fi

# The bench must fail on the copy and report pulses that started an access
req_pulse_test: $(REQ_PULSE_UNFILTERED)
	@mkdir -p $(REQ_PULSE_DIR)
	@status=0; \
	for period in $(REQ_PULSE_PERIODS); do \
	  log=$(REQ_PULSE_DIR)/unfiltered_$$period.log; \
	  echo "Expecting the request pulse bench at $$period ns to fail without the filter"; \
	  $(REQ_PULSE_RUN) $(REQ_PULSE_UNFILTERED) +period_ns=$$period > $$log 2>&1; \
	  code=$$?; \
	  grep -E '^req_pulse: (FAIL|PASS|[0-9]+ pulses)' $$log; \
	  if [ $$code -eq 0 ] || ! grep -q -E '^req_pulse: FAIL [1-9][0-9]* of [0-9]+ pulses started an access' $$log; then \
	    echo "FAIL: the bench at $$period ns did not report a pulse that started an access, see $$log"; status=1; \
	  else \
	    echo "Without the filter at $$period ns: failed as expected"; \
	  fi; \
	done; \
	exit $$status
