# Sign-off inputs and the targets measured by the project's own scripts

TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef PNR_RUN
include $(TARGETS_ROOT)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
TARGETS_DIR ?= $(TARGETS_ROOT)/build/targets
TARGETS_PLATFORM = $(FLOW_HOME)/platforms/asap7
FINAL_DEF ?= build/flow/final.def
PLACED_DEF ?= build/flow/results/asap7/attr_decoder/base/3_5_place_dp.def
BUMP_DEF ?= $(FINAL_DEF)
SIGNOFF_VARIANTS = dense shift
SKEW_LIMIT_PS = 80
SKEW_CORNERS = SS TT FF

TARGET_LEFS = $(TARGETS_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(TARGETS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TARGETS_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(TARGETS_PLATFORM)/lef/fakeram_256x128.lef \
  $(TARGETS_PLATFORM)/lef/fakeram_256x64.lef
MACRO_LIB_DIR = $(TARGETS_ROOT)/build/targets/lib
MACRO_LIBS = $(MACRO_LIB_DIR)/fakeram_256x128.lib $(MACRO_LIB_DIR)/fakeram_256x64.lib
FINAL_SPEF = $(TARGETS_DIR)/$(notdir $(FINAL_DEF:.def=.spef))

CHECK_CELLS = $(PYTHON) $(TARGETS_ROOT)/scripts/check_cells.py
BUMP_SOURCES = $(PYTHON) $(TARGETS_ROOT)/scripts/bump_sources.py
EXTRACT_RUN = PLATFORM_DIR=$(TARGETS_PLATFORM) $(PNR_RUN) $(TARGETS_ROOT)/scripts/extract_parasitics.tcl
SKEW_RUN = PLATFORM_DIR=$(TARGETS_PLATFORM) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SKEW_GRADE=$(GRADE) $(PNR_RUN) $(TARGETS_ROOT)/scripts/clock_skew.tcl

# The skew run prints many library notes, so only its figures are shown.
SKEW_LINES = -e 'sinks' -e 'first ' -e 'FAIL' -e 'PASS' -e 'shifts with' -e 'outside the groups'

.PHONY: signoff_inputs macro_libs bumps bumps_check bumps_update signoff_validate targets targets_test setup_classes leakage hold_margin register_paths spares spares_test

# Macro Liberty without power groups, read by sign-off
KIT_MACRO_LIBS = $(TARGETS_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(TARGETS_PLATFORM)/lib/NLDM/fakeram_256x64.lib
$(MACRO_LIBS) &: $(TARGETS_ROOT)/scripts/strip_macro_power.py $(KIT_MACRO_LIBS)
	$(PYTHON) $(TARGETS_ROOT)/scripts/strip_macro_power.py $(KIT_MACRO_LIBS) --out $(MACRO_LIB_DIR)

macro_libs: $(MACRO_LIBS)

# IR sources from the layout, compared with the committed copy by sign-off
bumps:
	@mkdir -p $(TARGETS_DIR)
	cd $(TARGETS_ROOT) && $(BUMP_SOURCES) $(BUMP_DEF) --out $(TARGETS_DIR)/bumps.toml

bumps_check: bumps
	@cmp -s $(TARGETS_DIR)/bumps.toml $(TARGETS_ROOT)/signoff/bumps.toml \
	  || { echo "FAIL: signoff/bumps.toml differs from the sources of $(BUMP_DEF); run make bumps_update"; exit 1; }
	@echo "PASS: signoff/bumps.toml matches $(BUMP_DEF)"

bumps_update: bumps
	cp $(TARGETS_DIR)/bumps.toml $(TARGETS_ROOT)/signoff/bumps.toml

signoff_inputs: macro_libs bumps

# Each power variant of each grade must read as a configuration
signoff_validate:
	@mkdir -p $(TARGETS_DIR)
	@cd $(TARGETS_ROOT) && for name in attr_decoder attr_decoder_8533; do \
	  for variant in $(SIGNOFF_VARIANTS); do \
	    echo "Validating the $$variant variant of $$name"; \
	    sed "s/^variant = .*/variant = \"$$variant\"/" signoff/$$name.toml > $(TARGETS_DIR)/$$name-$$variant.toml; \
	    grep -q "^variant = \"$$variant\"" $(TARGETS_DIR)/$$name-$$variant.toml \
	      || { echo "FAIL: no variant entry in signoff/$$name.toml"; exit 1; }; \
	    signoff validate $(TARGETS_DIR)/$$name-$$variant.toml || exit 1; \
	  done; \
	done

# Parasitics of the final layout
$(FINAL_SPEF): $(FINAL_DEF)
	@mkdir -p $(TARGETS_DIR)
	@echo "Extracting $(FINAL_DEF)"
	@cd $(TARGETS_ROOT) && EXTRACT_DEF=$(FINAL_DEF) EXTRACT_SPEF=$@.new $(EXTRACT_RUN) > $(TARGETS_DIR)/extract.log 2>&1 \
	  || { grep -e FAIL -e ERROR $(TARGETS_DIR)/extract.log; tail -5 $(TARGETS_DIR)/extract.log; exit 1; }
	@mv $@.new $@

# Skew, hold buffers, SLVT share and utilization of the final layout
targets: $(FINAL_SPEF)
	@cd $(TARGETS_ROOT) && status=0; \
	for mode in func shift; do \
	  for corner in $(SKEW_CORNERS); do \
	    echo "Clock skew in $$mode mode at $$corner"; \
	    SKEW_DEF=$(FINAL_DEF) SKEW_MODE=$$mode SKEW_CORNER=$$corner SKEW_PARASITICS=$(FINAL_SPEF) \
	      SKEW_REPORT=$(TARGETS_DIR)/skew_$${mode}_$$corner.txt \
	      $(SKEW_RUN) > $(TARGETS_DIR)/skew_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep $(SKEW_LINES) $(TARGETS_DIR)/skew_$${mode}_$$corner.log \
	      || { echo "FAIL: no result in $(TARGETS_DIR)/skew_$${mode}_$$corner.log"; status=1; }; \
	  done; \
	done; \
	$(CHECK_CELLS) $(FINAL_DEF) --lef $(TARGET_LEFS) || status=1; \
	if [ $$status -ne 0 ]; then echo "Targets: FAIL"; exit 1; fi; \
	echo "Targets: PASS"

# Hold at FF in every mode, on the fast corner's wires that the grade's sign-off run extracted
HOLD_MODES = func shift capture
HOLD_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)-dense
HOLD_RUN = PLATFORM_DIR=$(TARGETS_PLATFORM) HOLD_GRADE=$(GRADE) $(PNR_RUN) $(TARGETS_ROOT)/scripts/hold_margin.tcl
hold_margin:
	@mkdir -p $(TARGETS_DIR)
	@cd $(TARGETS_ROOT) && status=0; \
	for mode in $(HOLD_MODES); do \
	  HOLD_DEF=$(FINAL_DEF) HOLD_PARASITICS=$(HOLD_SIGNOFF)/parasitics/FF.spef HOLD_MODE=$$mode \
	    $(HOLD_RUN) > $(TARGETS_DIR)/hold_$(GRADE)_$$mode.log 2>&1 || status=1; \
	  grep -e '^Hold' -e '^FAIL' $(TARGETS_DIR)/hold_$(GRADE)_$$mode.log \
	    || { echo "FAIL: no result in $(TARGETS_DIR)/hold_$(GRADE)_$$mode.log"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "Hold margin: FAIL"; exit 1; fi; \
	echo "Hold margin: PASS"

# Worst setup at SS and hold at FF into and out of the start-error interrupt's
# registers, in every mode
REGISTER_PATHS = u_reg_file.error_enable_q* u_reg_file.irq_level_q* u_reg_file.read_data_q?1?$$*
REGISTER_PATHS_RUN = PLATFORM_DIR=$(TARGETS_PLATFORM) PATHS_GRADE=$(GRADE) PATHS_REGISTERS='$(REGISTER_PATHS)' $(PNR_RUN) \
  $(TARGETS_ROOT)/scripts/register_paths.tcl
register_paths:
	@mkdir -p $(TARGETS_DIR)
	@cd $(TARGETS_ROOT) && status=0; \
	for mode in $(HOLD_MODES); do \
	  for corner in SS FF; do \
	    log=$(TARGETS_DIR)/register_paths_$(GRADE)_$${mode}_$$corner.log; \
	    PATHS_DEF=$(FINAL_DEF) PATHS_PARASITICS=$(HOLD_SIGNOFF)/parasitics/$$corner.spef PATHS_MODE=$$mode \
	      PATHS_CORNER=$$corner $(REGISTER_PATHS_RUN) > $$log 2>&1 || status=1; \
	    grep -e '^func' -e '^shift' -e '^capture' -e '^Worst' -e '^FAIL' $$log \
	      || { echo "FAIL: no result in $$log"; status=1; }; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "Register paths: FAIL"; exit 1; fi; \
	echo "Register paths: PASS"

# Leakage that the threshold mix adds at SS, against the same cells at RVT
LEAKAGE_RUN = PLATFORM_DIR=$(TARGETS_PLATFORM) LEAKAGE_MACRO_LIBS="$(MACRO_LIBS)" $(PNR_RUN) \
  $(TARGETS_ROOT)/scripts/threshold_leakage.tcl
leakage: $(MACRO_LIBS)
	@cd $(TARGETS_ROOT) && LEAKAGE_DEF=$(FINAL_DEF) LEAKAGE_REPORT=$(TARGETS_DIR)/leakage.txt \
	  $(LEAKAGE_RUN) > $(TARGETS_DIR)/leakage.log 2>&1 \
	  || { grep FAIL $(TARGETS_DIR)/leakage.log || tail -20 $(TARGETS_DIR)/leakage.log; exit 1; }
	@cat $(TARGETS_DIR)/leakage.txt

# Functional setup endpoints at SS under a bound, sorted by path class, for the run
# records. The slow corner's wires come from the sign-off run of the grade, which
# extracts them as its timing checks read them.
SETUP_CLASS_SLACK_PS ?= 30
SETUP_CLASS_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)-dense
setup_classes:
	@cd $(TARGETS_ROOT) && CLASS_DEF=$(FINAL_DEF) CLASS_PARASITICS=$(SETUP_CLASS_SIGNOFF)/parasitics/SS.spef CLASS_GRADE=$(GRADE) \
	  CLASS_SLACK_PS=$(SETUP_CLASS_SLACK_PS) CLASS_REPORT=$(TARGETS_DIR)/setup_classes_$(GRADE).tsv \
	  PLATFORM_DIR=$(TARGETS_PLATFORM) $(PNR_RUN) scripts/setup_classes.tcl > $(TARGETS_DIR)/setup_classes_$(GRADE).log 2>&1 \
	  || { grep FAIL $(TARGETS_DIR)/setup_classes_$(GRADE).log || tail -20 $(TARGETS_DIR)/setup_classes_$(GRADE).log; exit 1; }
	@sed -n '/^Worst setup slack/,$$p' $(TARGETS_DIR)/setup_classes_$(GRADE).log

# Each check must fail on its bad input
BAD_TARGETS_DIR = $(TARGETS_DIR)/bad_inputs
targets_test: $(FINAL_SPEF)
	@mkdir -p $(BAD_TARGETS_DIR)
	@cd $(TARGETS_ROOT) && \
	expect_fail() { \
	  name=$$1; shift; \
	  echo "Expecting $$name to fail"; \
	  if "$$@" > $(BAD_TARGETS_DIR)/$$name.log 2>&1; then echo "FAIL: $$name passed"; exit 1; fi; \
	}; \
	expect_line() { \
	  grep -q -e "$$2" $(BAD_TARGETS_DIR)/$$1.log || { echo "FAIL: $$1 does not report '$$2'"; exit 1; }; \
	  grep -e "$$2" $(BAD_TARGETS_DIR)/$$1.log | head -1; \
	}; \
	expect_fail unbalanced_lib $(PYTHON) scripts/strip_macro_power.py tests/cases/macro_unbalanced.lib \
	  --out $(BAD_TARGETS_DIR)/lib; \
	expect_line unbalanced_lib "FAIL  macro_unbalanced.lib: group at line 1 never closes"; \
	expect_fail bumps_no_vdd $(BUMP_SOURCES) tests/cases/bumps_no_vdd.def --out $(BAD_TARGETS_DIR)/bumps.toml; \
	expect_line bumps_no_vdd "FAIL  VDD has no source"; \
	expect_fail cells_bad $(CHECK_CELLS) tests/cases/cells_bad.def --lef $(TARGET_LEFS); \
	expect_line cells_bad "FAIL  hold buffers 2,"; \
	expect_line cells_bad "FAIL  SLVT cells 4,"; \
	expect_line cells_bad "FAIL  utilization 0.057%"; \
	echo "Expecting cells_good to pass"; \
	$(CHECK_CELLS) tests/cases/cells_good.def --lef $(TARGET_LEFS) > $(BAD_TARGETS_DIR)/cells_good.log 2>&1 \
	  || { cat $(BAD_TARGETS_DIR)/cells_good.log; echo "FAIL: cells_good failed"; exit 1; }; \
	expect_fail extract_unrouted env EXTRACT_DEF=$(PLACED_DEF) EXTRACT_SPEF=$(BAD_TARGETS_DIR)/placed.spef \
	  $(EXTRACT_RUN); \
	expect_line extract_unrouted "signal nets are not routed"; \
	expect_fail skew_no_tree env SKEW_DEF=$(PLACED_DEF) SKEW_MODE=func SKEW_CORNER=SS SKEW_PARASITICS=placement \
	  SKEW_REPORT=$(BAD_TARGETS_DIR)/skew_no_tree.txt $(SKEW_RUN); \
	expect_line skew_no_tree "FAIL  core skew"; \
	sed '0,/^\( *- clkbuf_leaf_[^ ]* \)BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* /s//\1HB4xp67_ASAP7_75t_R /' \
	  $(FINAL_DEF) > $(BAD_TARGETS_DIR)/slow_leaf.def; \
	touch -r $(FINAL_DEF) $(BAD_TARGETS_DIR)/slow_leaf.def; \
	if cmp -s $(FINAL_DEF) $(BAD_TARGETS_DIR)/slow_leaf.def; then echo "FAIL: no leaf clock buffer to slow down"; exit 1; fi; \
	expect_fail skew_slow_leaf env SKEW_DEF=$(BAD_TARGETS_DIR)/slow_leaf.def SKEW_MODE=func SKEW_CORNER=SS \
	  SKEW_PARASITICS=$(FINAL_SPEF) SKEW_REPORT=$(BAD_TARGETS_DIR)/skew_slow_leaf.txt $(SKEW_RUN); \
	expect_line skew_slow_leaf "FAIL  core skew"; \
	expect_fail hold_no_parasitics env HOLD_DEF=$(FINAL_DEF) HOLD_PARASITICS=$(BAD_TARGETS_DIR)/missing.spef \
	  HOLD_MODE=func $(HOLD_RUN); \
	expect_line hold_no_parasitics "FAIL  .*missing.spef is missing"; \
	expect_fail leakage_no_layout env LEAKAGE_DEF=$(BAD_TARGETS_DIR)/missing.def \
	  LEAKAGE_REPORT=$(BAD_TARGETS_DIR)/leakage.txt $(LEAKAGE_RUN); \
	expect_line leakage_no_layout "FAIL  .*missing.def is missing"; \
	echo "Bad inputs: 8 failed as expected, and the good cell case passed"

# Spare and revision cells, against the plan that the placement stage wrote.
# SPARE_USED names the pin connections of a metal change, whose spares are in
# use. The base's list is empty, so its metal revision is 0.
SPARE_PLAN ?= build/flow/results/asap7/attr_decoder/base/3_3_spares.tsv
SPARE_DEF ?= $(FINAL_DEF)
SPARE_SYNTH ?= build/synth/attr_decoder.v
SPARE_USED ?= $(TARGETS_ROOT)/flow/spares_used.tsv
SPARE_UNUSED ?= $(TARGETS_ROOT)/tests/cases/spares_used_bad.tsv
CHECK_SPARES = $(PYTHON) $(TARGETS_ROOT)/scripts/check_spares.py
spares:
	@cd $(TARGETS_ROOT) && $(CHECK_SPARES) $(SPARE_DEF) --plan $(SPARE_PLAN) --synth $(SPARE_SYNTH) --lef $(TARGET_LEFS) --used $(SPARE_USED)

# The spare check must fail on a moved spare, an untied input, a loaded output, a
# revision bit driven from both cells or reaching no read logic, a spare gate or
# a revision bit in use that the list does not name, a list that names a spare
# still on its tie net and a list with a malformed row. Where the list uses spare
# gates or moves revision bits, it must also fail on a list that leaves out a used
# gate or the revision change.
BAD_SPARES_DIR = $(TARGETS_DIR)/bad_spares
SPARE_LAYOUT_CASES = moved untied loaded revision_both revision_unread unlisted_gate revision_moved
spares_test:
	@mkdir -p $(BAD_SPARES_DIR)
	@cd $(TARGETS_ROOT) && $(PYTHON) scripts/spare_faults.py $(SPARE_DEF) --out $(BAD_SPARES_DIR) \
	  --used $(SPARE_USED) --unused $(SPARE_UNUSED) && \
	expect_fail() { \
	  case $$1 in \
	    moved) line="[0-9]* planned spare cells in place";; \
	    untied|unlisted_gate|unlisted_spare) line="every spare input tied";; \
	    loaded) line="no spare output loaded";; \
	    revision_both) line="[0-9]* revision bits, each a fixed";; \
	    revision_unread) line="every revision bit reaches";; \
	    revision_moved|unlisted_revision) line="metal revision 0x[0-9a-f]*, 0x[0-9a-f]* expected from the list";; \
	    unused_listed) line="every listed spare input off";; \
	    malformed_list) line=".*: unparsed row";; \
	    *) echo "FAIL: no expected result for $$1"; exit 1;; \
	  esac; \
	  echo "Expecting the spare check to fail on $$1"; \
	  if $(CHECK_SPARES) $$2 --plan $(SPARE_PLAN) --synth $(SPARE_SYNTH) --lef $(TARGET_LEFS) --used $$3 \
	      > $(BAD_SPARES_DIR)/$$1.log 2>&1; then \
	    echo "FAIL: $$1 passed"; exit 1; \
	  fi; \
	  grep "^FAIL  $$line" $(BAD_SPARES_DIR)/$$1.log || { echo "FAIL: $$1 does not fail on '$$line'"; exit 1; }; \
	}; \
	used_cases=$$(cat $(BAD_SPARES_DIR)/used_cases.txt) && \
	for case in $(SPARE_LAYOUT_CASES); do \
	  expect_fail $$case $(BAD_SPARES_DIR)/$$case.def $(SPARE_USED); \
	done && \
	for case in unused_listed malformed_list $$used_cases; do \
	  expect_fail $$case $(SPARE_DEF) $(BAD_SPARES_DIR)/$$case.tsv; \
	done && \
	echo "Bad spare layouts and lists: $$(echo $(SPARE_LAYOUT_CASES) unused_listed malformed_list $$used_cases | wc -w) failed as expected"
