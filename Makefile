SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ajaccio_bg.toml

.PHONY: all cases test-model test-unit bench bench-full early ci signoff model

all: place

include Makefile.flow
-include mk/model.mk
include mk/trial.mk
include mk/checks.mk

cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) model/test_model.py

test-unit:
	tests/unit/run_lookup_latency.sh

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

bench-full:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

# the landing check: model, benches with mutants, the flow through placement and its own checks
ci: test-model test-unit bench-full place early check-floorplan

signoff: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds
	$(SIGNOFF) run $(CONFIG) --out build/signoff/full
