# Hand-off views

VIEWS_DIR = $(PROJECT_ROOT)/build/views
# The functional mode has a view for each speed grade, func for the 8000 grade
# and func_8533 for the faster one. Shift and capture run on the test clock alone.
VIEW_MODES = func func_8533 shift capture
VIEW_CORNERS = ss ff
VIEW_THREADS ?= 4
VIEW_PIN_LAYER = M9
VIEWS_SCRIPT = $(PROJECT_ROOT)/flow/views.tcl
VIEW_DESIGN = $(VIEWS_DIR)/$(FLOW_DESIGN)

# Each view is written in a session of its own from the final database
VIEWS_RUN = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(VIEW_THREADS) run RUN_SCRIPT=$(VIEWS_SCRIPT) VIEWS_DIR=$(VIEWS_DIR)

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
$(VIEW_DESIGN)_%.spef: $(FLOW_DIR)/final.gds $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_DIR)
	@echo "Extracting the $* parasitics"
	@$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_$*_parasitics VIEW_STEP=parasitics VIEW_CORNER=$* > /dev/null \
	  || { tail -20 $(ECO_LOGS)/7_views_$*_parasitics.log; exit 1; }

# Timing view of each mode and corner, and each mode's constraints from the slow session
define timing_view
$(VIEW_DESIGN)_$(1)_$(2).lib $(if $(filter ss,$(2)),$(VIEW_DESIGN)_$(1).sdc) &: \
    $(VIEW_DESIGN)_$(2).spef $(VIEWS_DIR)/model/$(1).sdc $(VIEWS_SCRIPT)
	@echo "Writing the $(1) timing view at $(2)"
	@$$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_$(1)_$(2) VIEW_STEP=timing VIEW_MODE=$(1) VIEW_CORNER=$(2) > /dev/null \
	  || { tail -20 $(ECO_LOGS)/7_views_$(1)_$(2).log; exit 1; }
	@grep "^worst slack" $(ECO_LOGS)/7_views_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# Abstract, checked as it is read back
$(VIEW_DESIGN).lef: $(FLOW_DIR)/final.gds $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_DIR)
	@echo "Writing the abstract"
	@$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_abstract VIEW_STEP=abstract VIEW_CORNER=ss VIEW_PIN_LAYER=$(VIEW_PIN_LAYER) > /dev/null \
	  || { grep FAIL $(ECO_LOGS)/7_views_abstract.log || tail -20 $(ECO_LOGS)/7_views_abstract.log; exit 1; }
	@grep "^Wrote" $(ECO_LOGS)/7_views_abstract.log

# Layout, netlist and chain definition
$(VIEW_DESIGN).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW_DESIGN).v: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(ECO_RESULTS)/6_final.v $@

$(VIEW_DESIGN)_scan_chains.json: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/scan_chains_cts.json $@

$(VIEW_DESIGN)_scan_chains.txt: $(VIEW_DESIGN)_scan_chains.json $(PROJECT_ROOT)/scripts/chain_text.py
	$(PYTHON) $(PROJECT_ROOT)/scripts/chain_text.py --chains $< --def $(FLOW_DIR)/final.def --out $@

VIEW_FILES = $(VIEW_DESIGN).gds $(VIEW_DESIGN).v $(VIEW_DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DESIGN)_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),$(VIEW_DESIGN)_$(mode)_$(corner).lib)) \
  $(VIEW_DESIGN)_board.sdc $(VIEW_DESIGN)_scan_chains.json $(VIEW_DESIGN)_scan_chains.txt

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

.PHONY: views
