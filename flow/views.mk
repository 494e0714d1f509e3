# Hand-off views

VIEWS_DIR ?= $(PROJECT_ROOT)/build/views

# Layout that the views describe: the flow variant of its final database, the
# folder of its final DEF and GDS, and its chain definition
VIEW_VARIANT ?= eco
VIEW_LAYOUT_DIR ?= $(FLOW_DIR)
VIEW_CHAINS ?= $(FLOW_RESULTS)/scan_chains_cts.json
VIEW_RESULTS = $(FLOW_DIR)/results/asap7/$(FLOW_DESIGN)/$(VIEW_VARIANT)
VIEW_LOGS = $(FLOW_DIR)/logs/asap7/$(FLOW_DESIGN)/$(VIEW_VARIANT)
# The functional mode has a view for each speed grade, func for the 8000 grade
# and func_8533 for the faster one. Shift and capture run on the test clock alone.
VIEW_MODES = func func_8533 shift capture
VIEW_CORNERS = ss ff
VIEW_THREADS ?= 4
VIEW_PIN_LAYER = M9
VIEWS_SCRIPT = $(PROJECT_ROOT)/flow/views.tcl
VIEW_SETTINGS_TCL = $(PROJECT_ROOT)/tools/view_settings.tcl
VIEW_DESIGN = $(VIEWS_DIR)/$(FLOW_DESIGN)

# Each view is written in a session of its own from the final database
VIEWS_RUN = $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) NUM_CORES=$(VIEW_THREADS) run RUN_SCRIPT=$(VIEWS_SCRIPT) VIEWS_DIR=$(VIEWS_DIR) \
  VIEW_SETTINGS_TCL=$(VIEW_SETTINGS_TCL)

# The timing views and the mode constraints leave out the board's driving cells
# and loads, which the integrator supplies. A driving cell on the clock port would
# count into every arc of a timing view.
BOARD_COMMANDS = set_driving_cell set_load
BOARD_PATTERN = ^[[:space:]]*($(subst $() ,|,$(BOARD_COMMANDS)))[[:space:]]

$(VIEWS_DIR)/model/environment.sdc $(VIEW_DESIGN)_board.sdc &: $(FLOW_SDC_FILES)
	@mkdir -p $(VIEWS_DIR)/model
	@for file in $(filter-out %/environment.sdc,$(FLOW_SDC_FILES)); do \
	  if grep -q -E '$(BOARD_PATTERN)' $$file; then echo "FAIL: $$file sets the board environment"; exit 1; fi; \
	done
	@for command in $(BOARD_COMMANDS); do \
	  grep -q -E "^[[:space:]]*$$command[[:space:]]" $(PROJECT_ROOT)/constraints/environment.sdc \
	    || { echo "FAIL: constraints/environment.sdc has no $$command"; exit 1; }; \
	done
	@grep -E '$(BOARD_PATTERN)' $(PROJECT_ROOT)/constraints/environment.sdc > $(VIEW_DESIGN)_board.sdc
	@grep -v -E '$(BOARD_PATTERN)' $(PROJECT_ROOT)/constraints/environment.sdc > $(VIEWS_DIR)/model/environment.sdc
	@echo "Board environment left to the integrator:"
	@cat $(VIEW_DESIGN)_board.sdc

# Each mode's constraints without the board, the functional ones after their grade's period
define model_sdc
$(VIEWS_DIR)/model/$(1).sdc: $(PROJECT_ROOT)/constraints/$(2).sdc $(if $(3),$(PROJECT_ROOT)/constraints/grade_$(3).sdc) \
    $(VIEWS_DIR)/model/environment.sdc
	@{ $(if $(3),echo "source constraints/grade_$(3).sdc";) \
	  sed 's|^source constraints/environment.sdc$$$$|source $(VIEWS_DIR)/model/environment.sdc|' $$<; } > $$@.new
	@grep -q '^source $(VIEWS_DIR)/model/environment.sdc$$$$' $$@.new \
	  || { echo "FAIL: $$< does not source constraints/environment.sdc"; exit 1; }
	@mv $$@.new $$@
endef
$(eval $(call model_sdc,func,func,8000))
$(eval $(call model_sdc,func_8533,func,8533))
$(eval $(call model_sdc,shift,shift,))
$(eval $(call model_sdc,capture,capture,))

# Parasitics, one extraction a corner
$(VIEW_DESIGN)_%.spef: $(VIEW_LAYOUT_DIR)/final.gds $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_DIR)
	@echo "Extracting the $* parasitics"
	@$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_$*_parasitics VIEW_STEP=parasitics VIEW_CORNER=$* > /dev/null \
	  || { tail -20 $(VIEW_LOGS)/7_views_$*_parasitics.log; exit 1; }

# Timing view of each mode and corner, and each mode's constraints from the slow session
define timing_view
$(VIEW_DESIGN)_$(1)_$(2).lib $(if $(filter ss,$(2)),$(VIEW_DESIGN)_$(1).sdc) &: \
    $(VIEW_DESIGN)_$(2).spef $(VIEWS_DIR)/model/$(1).sdc $(VIEWS_SCRIPT) $(VIEW_SETTINGS_TCL)
	@echo "Writing the $(1) timing view at $(2)"
	@$$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_$(1)_$(2) VIEW_STEP=timing VIEW_MODE=$(1) VIEW_CORNER=$(2) > /dev/null \
	  || { tail -20 $(VIEW_LOGS)/7_views_$(1)_$(2).log; exit 1; }
	@grep "^worst slack" $(VIEW_LOGS)/7_views_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# Abstract, checked as it is read back
$(VIEW_DESIGN).lef: $(VIEW_LAYOUT_DIR)/final.gds $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_DIR)
	@echo "Writing the abstract"
	@$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_abstract VIEW_STEP=abstract VIEW_CORNER=ss VIEW_PIN_LAYER=$(VIEW_PIN_LAYER) > /dev/null \
	  || { grep FAIL $(VIEW_LOGS)/7_views_abstract.log || tail -20 $(VIEW_LOGS)/7_views_abstract.log; exit 1; }
	@grep "^Wrote" $(VIEW_LOGS)/7_views_abstract.log

# Layout, netlist and chain definition
$(VIEW_DESIGN).gds: $(VIEW_LAYOUT_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW_DESIGN).v: $(VIEW_LAYOUT_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEW_RESULTS)/6_final.v $@

$(VIEW_DESIGN)_scan_chains.json: $(VIEW_LAYOUT_DIR)/final.gds $(VIEW_CHAINS)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEW_CHAINS) $@

$(VIEW_DESIGN)_scan_chains.txt: $(VIEW_DESIGN)_scan_chains.json $(PROJECT_ROOT)/scripts/chain_text.py
	$(PYTHON) $(PROJECT_ROOT)/scripts/chain_text.py --chains $< --def $(VIEW_LAYOUT_DIR)/final.def --out $@

VIEW_FILES = $(VIEW_DESIGN).gds $(VIEW_DESIGN).v $(VIEW_DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DESIGN)_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),$(VIEW_DESIGN)_$(mode)_$(corner).lib)) \
  $(VIEW_DESIGN)_board.sdc $(VIEW_DESIGN)_scan_chains.json $(VIEW_DESIGN)_scan_chains.txt

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

.PHONY: views

# Read-back of the abstract and the functional timing views in a one-instance
# wrapper, against flat timing of the routed block. The view files are read as
# they stand and are not made here, so run make views first.
READBACK_DIR ?= $(VIEWS_DIR)/readback
READBACK_MODES = func func_8533
READBACK_LIMIT_PS = 2
READBACK_KNOWN = $(PROJECT_ROOT)/flow/readback_known.txt
READBACK_THREADS ?= 4
READBACK_SCRIPT = $(PROJECT_ROOT)/flow/readback.tcl
READBACK_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEF_FILES)
READBACK_CASES = $(foreach mode,$(READBACK_MODES),$(foreach corner,$(VIEW_CORNERS),readback_$(mode)_$(corner)))
READBACK_LIBS_ss = SLOW_LIB_FILES
READBACK_LIBS_ff = FAST_LIB_FILES

# The router times -reference_pin port delays differently from sign-off, so OpenROAD's timer runs the read-back.
READBACK_RUN = openroad -exit -no_splash -threads $(READBACK_THREADS)

# The corner's libraries as the flow reads them. OpenROAD's timer carries no clock
# edge through the kit's clock gates under case analysis while their CLK to GCLK
# arcs have when conditions, so working copies without them are read instead.
$(READBACK_DIR)/lib/%.list: $(PROJECT_ROOT)/scripts/clock_gate_libs.py
	@mkdir -p $(READBACK_DIR)/lib
	@libs="$$($(ORFS) print-$(READBACK_LIBS_$*) | sed -n 's/^$(READBACK_LIBS_$*): //p')"; \
	  test -n "$$libs" || { echo "FAIL: the flow gives no $(READBACK_LIBS_$*)"; exit 1; }; \
	  $(PYTHON) $< $$libs --out $(READBACK_DIR)/lib/$* --list $@

# Flat block, wrapper and their comparison for each mode and corner. The wrapper
# is timed twice, with the budgets counted from the mean reference arrival as the
# integration notes give them, and from the arrival that flat timing takes (late
# for setup, early for hold). A difference in the mean reading is listed, not
# failed, only where the derated reading of the same port and check matches, or
# where flow/readback_known.txt gives its cause and the derated reading stays
# within the bound listed there.
define readback_case
readback_$(1)_$(2): $(READBACK_DIR)/lib/$(2).list
	@rm -f $(READBACK_DIR)/$(1)_$(2)_*
	@echo "Timing the flat block, $(1) at $(2)"
	@cd $(PROJECT_ROOT) && READBACK_STEP=flat READBACK_MODE=$(1) READBACK_CORNER=$(2) READBACK_DIR=$(READBACK_DIR) \
	  READBACK_LIB_LIST=$$< READBACK_LEFS="$(READBACK_LEFS)" VIEWS_DIR=$(VIEWS_DIR) DESIGN_NAME=$(FLOW_DESIGN) \
	  $(READBACK_RUN) $(READBACK_SCRIPT) > $(READBACK_DIR)/$(1)_$(2)_flat.log 2>&1 \
	  || { grep -e FAIL -e ERROR $(READBACK_DIR)/$(1)_$(2)_flat.log || tail -5 $(READBACK_DIR)/$(1)_$(2)_flat.log; exit 1; }
	@grep -e "^worst slack" -e "^Reference" -e "^Wrote" $(READBACK_DIR)/$(1)_$(2)_flat.log
	@for reading in mean derated; do \
	  echo "Timing the wrapper, $(1) at $(2), budgets from the $$$$reading reference arrival"; \
	  cd $(PROJECT_ROOT) && READBACK_STEP=wrapper READBACK_READING=$$$$reading READBACK_MODE=$(1) READBACK_CORNER=$(2) \
	    READBACK_DIR=$(READBACK_DIR) READBACK_LIB_LIST=$$< READBACK_LEFS="$(READBACK_LEFS)" VIEWS_DIR=$(VIEWS_DIR) \
	    DESIGN_NAME=$(FLOW_DESIGN) $(READBACK_RUN) $(READBACK_SCRIPT) > $(READBACK_DIR)/$(1)_$(2)_wrapper_$$$$reading.log 2>&1 \
	    || { grep -e FAIL -e ERROR $(READBACK_DIR)/$(1)_$(2)_wrapper_$$$$reading.log \
	      || tail -5 $(READBACK_DIR)/$(1)_$(2)_wrapper_$$$$reading.log; exit 1; }; \
	  grep -e "^worst slack" -e "^Wrote" $(READBACK_DIR)/$(1)_$(2)_wrapper_$$$$reading.log; \
	done
	@$(PYTHON) $(PROJECT_ROOT)/scripts/readback_compare.py $(READBACK_DIR)/$(1)_$(2)_flat.txt \
	  $(READBACK_DIR)/$(1)_$(2)_wrapper_mean.txt --derated $(READBACK_DIR)/$(1)_$(2)_wrapper_derated.txt \
	  --limit $(READBACK_LIMIT_PS) --known $(READBACK_KNOWN) --label "$(1) $(2)" --out $(READBACK_DIR)/$(1)_$(2)_compare.txt
endef
$(foreach mode,$(READBACK_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call readback_case,$(mode),$(corner)))))

# Every case runs even where one fails, then the summary
views_readback:
	@mkdir -p $(READBACK_DIR)
	@$(MAKE) --no-print-directory -k $(READBACK_CASES); status=$$?; \
	  echo "Read-back summary, limit $(READBACK_LIMIT_PS) ps:"; \
	  for case in $(READBACK_CASES:readback_%=%); do \
	    tail -1 $(READBACK_DIR)/$${case}_compare.txt 2>/dev/null | grep -e ': PASS$$' -e ': FAIL$$' \
	      || { echo "$$case: FAIL (no comparison)"; status=1; }; \
	  done; \
	  exit $$status

# The comparison must pass on matching tables and fail on every bad one
READBACK_TEST_DIR = $(READBACK_DIR)/test
READBACK_COMPARE = $(PYTHON) $(PROJECT_ROOT)/scripts/readback_compare.py

views_readback_test:
	@mkdir -p $(READBACK_TEST_DIR)
	@cd $(PROJECT_ROOT)/tests/cases && \
	expect() { \
	  outcome=$$1; name=$$2; message=$$3; shift 3; \
	  echo "Expecting the read-back comparison to $$outcome on $$name"; \
	  if $(READBACK_COMPARE) "$$@" --label $$name > $(READBACK_TEST_DIR)/$$name.log; then result=pass; else result=fail; fi; \
	  test $$result = $$outcome || { cat $(READBACK_TEST_DIR)/$$name.log; echo "FAIL: $$name gave $$result"; exit 1; }; \
	  grep -F -e "$$message" $(READBACK_TEST_DIR)/$$name.log | tail -1 \
	    || { echo "FAIL: $$name does not report '$$message'"; exit 1; }; \
	}; \
	expect pass matching ': PASS' readback_flat.txt readback_wrapper.txt && \
	expect pass listed '14 listed' readback_flat.txt readback_wrapper_mean.txt --derated readback_wrapper.txt && \
	expect fail unexplained 'FAIL' readback_flat.txt readback_wrapper_mean.txt --derated readback_wrapper_shifted_slack.txt && \
	expect fail missing_port 'out_valid is only in the flat table' readback_flat.txt readback_wrapper_missing_port.txt && \
	expect fail shifted_slack '+5.34' readback_flat.txt readback_wrapper_shifted_slack.txt && \
	expect fail bad_line 'cannot read' readback_flat.txt readback_wrapper_bad_line.txt && \
	expect fail empty 'holds no port' readback_flat.txt readback_wrapper_empty.txt && \
	expect fail missing_table 'No such file' readback_flat.txt readback_wrapper_absent.txt && \
	expect pass known_cause '1 of known cause' readback_flat.txt readback_wrapper_mean.txt \
	  --derated readback_wrapper_scan_in.txt --known readback_known.txt && \
	expect fail beyond_known_bound 'FAIL' readback_flat.txt readback_wrapper_mean.txt \
	  --derated readback_wrapper_scan_in_far.txt --known readback_known.txt && \
	expect fail unreadable_known 'cannot read' readback_flat.txt readback_wrapper.txt --known readback_flat.txt
	@echo "PASS: the read-back comparison passes on matching tables and fails on each bad one"

.PHONY: views_readback views_readback_test $(READBACK_CASES)
