# Attribute decoder build

PYTHON ?= python3
BUILD ?= build
SIGNOFF_CONFIG := signoff/attr_decoder.toml

.PHONY: all cases model-test bench ci signoff early clean

all: bench

# reference model and cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest model/test_model.py

include tb/bench.mk
include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include scripts/targets.mk

# checks run on every landing
ci:
	./scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
