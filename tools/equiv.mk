# Equivalence of the placed netlist with the RTL

EQUIV_MK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef FLOW_RESULTS
include $(EQUIV_MK_ROOT)/flow/flow.mk
endif

EQUIV_EXE ?= eqcheck
EQUIV_THREADS ?= 8
EQUIV_BUDGET_S ?= 900

# eqcheck refuses a path through a link, so build/ is taken by its real path
EQUIV_DIR = $(shell realpath -m $(PROJECT_ROOT)/build)/equiv
EQUIV_RUN_DIR = $(EQUIV_DIR)/run
EQUIV_FAULT_DIR = $(EQUIV_DIR)/fault
EQUIV_DB = $(FLOW_RESULTS)/3_3_place_gp.odb
# Stages of the synthesis run that made the candidate's registers, as hints
EQUIV_HINTS = $(SYNTH_DIR)/stages
# A routed netlist is compared with its buffers bypassed (1)
EQUIV_BYPASS_BUFFERS ?= 0
# Registers of the layout to give their RTL names, as OLD=NEW pairs
EQUIV_RENAME ?=
EQUIV_CLOCKS = clk cfg_clk test_clk
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_LIBS = $(SYNTH_LIB_FILES) $(PROJECT_ROOT)/tools/equiv_clock_gate.lib

# The clock control gates sit behind the AND-OR root muxes and have constant
# enables with scan_en low, so the checker cannot take them for clock gates.
# They become the same box in both designs: their pins are compared and their
# outputs are clocks. With scan_en low every group gate is open, so groups 1
# to 3 take the clock of group 0 in both designs, or the checker would see four
# clocks where the layout moved registers and memories between groups.
EQUIV_GATE_CELL = ICGx2_ASAP7_75t_R
EQUIV_GROUP_GATES = $(foreach group,0 1 2 3,u_clock_ctrl.u_group_gate[$(group)].u_gate.u_icg)
EQUIV_GATES = $(EQUIV_GROUP_GATES) u_clock_ctrl.u_cfg_gate.u_icg
EQUIV_BOX_RUN = $(PYTHON) $(PROJECT_ROOT)/tools/equiv_boxes.py --cell $(EQUIV_GATE_CELL) \
  --box CLOCK_GATE_BOX $(foreach gate,$(EQUIV_GATES),--instance '$(gate)') \
  --merge-into '$(firstword $(EQUIV_GROUP_GATES))' $(foreach gate,$(wordlist 2,4,$(EQUIV_GROUP_GATES)),--merge '$(gate)')

# Fault test: an AND or OR before the output register swaps for its twin
EQUIV_FAULT_PREFIX ?= u_out_skid.head_data_q
EQUIV_FAULT_RUN = $(PYTHON) $(PROJECT_ROOT)/tools/equiv_fault.py --prefix $(EQUIV_FAULT_PREFIX) \
  $(addprefix --lib ,$(SYNTH_LIB_FILES))

comma := ,
EQUIV_JOB_SUBST = -e 's|@TOP@|$(FLOW_DESIGN)|' \
  -e 's|@GOLDEN@|inputs/reference.v|' \
  -e 's|@BOXES@|inputs/reference.v.boxes|' \
  -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
  -e "s|@CLOCKS@|$(subst $(eval) ,$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))|" \
  -e 's|@HINTS@|inputs/stages|' \
  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
  -e 's|@THREADS@|$(EQUIV_THREADS)|' \
  -e 's|@REPORT@|report.json|' \
  -e 's|@LOG@|eqcheck.log|'

# Run one job in $(1) on the candidate $(2); the exit code lands in $(1)/exit
define equiv_prove
	@cd $(1) && rm -f exit job.yaml report.json eqcheck.log eqcheck.out
	@cd $(1) && sed $(EQUIV_JOB_SUBST) -e 's|@CANDIDATE@|$(2)|' $(PROJECT_ROOT)/tools/equiv_job.yaml.in > job.yaml
	@cd $(1) && start=$$(date +%s); \
	  { $(EQUIV_EXE) --config job.yaml; echo $$? > exit; } 2>&1 | tee eqcheck.out | grep -E 'eqcheck: |Verdict'; \
	  echo "eqcheck exit $$(cat exit) after $$(( $$(date +%s) - start )) s"
endef

.PHONY: equiv equiv_inputs equiv_fault_test

# Placed netlist and its functional copy, reference, stages of the same synthesis run
equiv_inputs: $(EQUIV_DB) $(SYNTH_NETLIST)
	@rm -rf $(EQUIV_RUN_DIR)/plain $(EQUIV_RUN_DIR)/inputs
	@mkdir -p $(EQUIV_RUN_DIR)/plain $(EQUIV_RUN_DIR)/inputs
	@echo "Writing the netlist of $(notdir $(EQUIV_DB))"
	@cd $(EQUIV_RUN_DIR) && EQUIV_DB=$(EQUIV_DB) EQUIV_BYPASS_BUFFERS=$(EQUIV_BYPASS_BUFFERS) EQUIV_RENAME='$(EQUIV_RENAME)' \
	  EQUIV_LEFS="$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEF_FILES)" EQUIV_TOP=$(FLOW_DESIGN) \
	  EQUIV_NETLIST=plain/$(FLOW_DESIGN).v \
	  EQUIV_FUNC_NETLIST=plain/$(FLOW_DESIGN)_func.v \
	  EQUIV_SCAN_OUTPUTS='$(EQUIV_SCAN_OUTPUTS)*' \
	  $(PNR_RUN) $(PROJECT_ROOT)/tools/equiv_netlist.tcl > netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_RUN_DIR)/netlist.log; echo "FAIL: equiv, no netlist"; exit 1; }
	@grep -E '^(Leaving|Removed|Bypassed|Renamed)' $(EQUIV_RUN_DIR)/netlist.log
	@echo "Writing the reference from the RTL"
	@cd $(EQUIV_RUN_DIR) && $(SYNTH_EXE) ref --top $(FLOW_DESIGN) $(addprefix --lib ,$(SYNTH_LIB_FILES)) \
	  --remove-port $(EQUIV_SCAN_OUTPUTS) --threads $(EQUIV_THREADS) --findings plain/reference.findings \
	  -o plain/reference.v $(FLOW_RTL_FILES) > reference.log 2>&1 \
	  || { tail -20 $(EQUIV_RUN_DIR)/reference.log; echo "FAIL: equiv, no reference"; exit 1; }
	@if grep -q '^stop' $(EQUIV_RUN_DIR)/plain/reference.findings; then \
	  grep '^stop' $(EQUIV_RUN_DIR)/plain/reference.findings; echo "FAIL: equiv, reference stopped"; exit 1; fi
	@echo "Boxing the clock control gates and merging the group clocks"
	@cd $(EQUIV_RUN_DIR) && $(EQUIV_BOX_RUN) plain/reference.v inputs/reference.v
	@cp $(EQUIV_RUN_DIR)/plain/reference.v.boxes $(EQUIV_RUN_DIR)/inputs/
	@cd $(EQUIV_RUN_DIR) && $(EQUIV_BOX_RUN) plain/$(FLOW_DESIGN)_func.v inputs/$(FLOW_DESIGN)_func.v
	@cd $(EQUIV_RUN_DIR) && $(EQUIV_BOX_RUN) $(EQUIV_HINTS) inputs/stages

# Functional mode, scan outputs left out, against the RTL
equiv: equiv_inputs
	@echo "Proving $(notdir $(EQUIV_DB)) equal to the RTL ($(EQUIV_THREADS) threads, at most $(EQUIV_BUDGET_S) s)"
	$(call equiv_prove,$(EQUIV_RUN_DIR),inputs/$(FLOW_DESIGN)_func.v)
	@if [ "$$(cat $(EQUIV_RUN_DIR)/exit)" = 0 ]; then \
	  echo "PASS: equiv, $(notdir $(EQUIV_DB)) is equivalent to the RTL in functional mode"; \
	else \
	  echo "FAIL: equiv, no proof (eqcheck exit $$(cat $(EQUIV_RUN_DIR)/exit), see $(EQUIV_RUN_DIR)/eqcheck.log)"; exit 1; \
	fi

# The check must find one gate changed in a copy of the proved netlist
equiv_fault_test: equiv
	@rm -rf $(EQUIV_FAULT_DIR)
	@mkdir -p $(EQUIV_FAULT_DIR)/inputs
	@cp -al $(EQUIV_RUN_DIR)/inputs/stages $(EQUIV_RUN_DIR)/inputs/reference.v \
	  $(EQUIV_RUN_DIR)/inputs/reference.v.boxes $(EQUIV_FAULT_DIR)/inputs/
	@$(EQUIV_FAULT_RUN) $(EQUIV_RUN_DIR)/inputs/$(FLOW_DESIGN)_func.v $(EQUIV_FAULT_DIR)/inputs/$(FLOW_DESIGN)_fault.v
	@echo "Expecting eqcheck to find a difference"
	$(call equiv_prove,$(EQUIV_FAULT_DIR),inputs/$(FLOW_DESIGN)_fault.v)
	@grep -E 'Found difference for|suspect' $(EQUIV_FAULT_DIR)/eqcheck.out | head -4 | sed 's/.*\] //'
	@if [ "$$(cat $(EQUIV_FAULT_DIR)/exit)" = 1 ]; then \
	  echo "PASS: equiv_fault_test, the changed gate was found"; \
	else \
	  echo "FAIL: equiv_fault_test, eqcheck exit $$(cat $(EQUIV_FAULT_DIR)/exit) where 1 was expected"; exit 1; \
	fi

# Proofs of the mutant survivors, each with a control that must be refuted
MUTANT_PROOF_THREADS ?= 4

.PHONY: mutant-proofs
mutant-proofs:
	$(PYTHON) $(PROJECT_ROOT)/tools/mutant_proofs.py --out $(BUILD)/mutant_proofs --threads $(MUTANT_PROOF_THREADS)
