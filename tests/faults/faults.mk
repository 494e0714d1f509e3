# Faults planted in built files that need the layout tool

FAULTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PROJECT_ROOT ?= $(FAULTS_ROOT)
include $(FAULTS_ROOT)/tools/tools.mk

FAULT_PLACED_DB = build/flow/results/asap7/attr_decoder/base/3_3_place_gp.odb

.PHONY: changed_gate

# Swap one gate of the globally placed database for its twin
changed_gate:
	FAULT_DB=$(FAULT_PLACED_DB) $(PNR_RUN) $(FAULTS_ROOT)/tests/faults/changed_gate.tcl
