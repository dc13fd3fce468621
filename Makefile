SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ajaccio_bg.toml

.PHONY: doc-tables strap-sources handoff-figures final-checks all cases test-model test-unit bench bench-full early ci ci-function ci-flow signoff signoff-run model picture picture-routed

all: place

include Makefile.flow
include mk/views.mk
-include mk/model.mk
include mk/trial.mk
include mk/checks.mk

cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) model/test_model.py

test-unit:
	tests/unit/run_lookup_latency.sh
	tests/unit/run_check_vt.sh

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

bench-full:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

# the landing check: model and bench with coverage and mutants, beside the flow through global
# placement and scan stitching, which the early sign-off check and the floorplan and scan checks judge
ci:
	$(MAKE) -j 2 ci-function ci-flow

ci-function: test-model test-unit bench-full

ci-flow: $(FLOW_BUILD)/3_2_scan.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_2_scan.odb --out build/signoff/early
	$(OPENROAD) -python scripts/check_floorplan.py $(FLOW_BUILD)/2_floorplan.odb
	$(OPENROAD) -python scripts/check_scan.py $(FLOW_BUILD)/3_2_scan.odb $(SHIFT_SDC)
	$(OPENROAD) -python scripts/check_grid.py $(FLOW_BUILD)/2_floorplan.odb
	$(PYTHON_EXE) scripts/check_vt.py $(FLOW_BUILD)/1_synth.v
	$(PYTHON_EXE) scripts/reset_sim.py $(FLOW_BUILD)/1_synth.v --out $(FLOW_BUILD)/reset_sim

# the whole sign-off run, recorded in runs/signoff.csv, the project's own checks of what it does not
# measure and the hand-off views; all run, and any failing fails the target
signoff: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds
	$(MAKE) -k -j 3 signoff-run final-checks views

signoff-run: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds
	$(SIGNOFF) run $(CONFIG) -j 8 --record --out build/signoff/full

# scan shift through every chain and the four-state reset on the final netlist, utilization and
# grid tracks of the floorplan and of the final grid, the floorplan and scan rules, and the SLVT
# share after repair
final-checks: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) scripts/scan_shift_sim.py $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/4_1_scan.chains --out $(FLOW_BUILD)/scan_sim_final
	$(PYTHON_EXE) scripts/reset_sim.py $(FLOW_BUILD)/6_final.v --out $(FLOW_BUILD)/reset_sim_final
	$(OPENROAD) -python scripts/check_floorplan.py $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/3_place.odb
	$(OPENROAD) -python scripts/check_scan.py $(FLOW_BUILD)/6_final.odb $(SHIFT_SDC)
	$(OPENROAD) -python scripts/check_grid.py $(FLOW_BUILD)/2_floorplan.odb
	$(OPENROAD) -python scripts/check_grid.py $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) scripts/check_vt.py $(FLOW_BUILD)/6_final.v

picture: $(FLOW_BUILD)/3_place.odb
	$(OPENROAD) -python scripts/layout_picture.py $< doc/images/ajaccio_bg_placed.png

picture-routed: $(FLOW_BUILD)/6_final.gds
	klayout -zz -r scripts/gds_picture.py -rd gds=$< -rd png=doc/images/ajaccio_bg_routed.png -rd width=1200

# pin, supply-pin, macro and grid tables of doc/integration.rst and doc/power_grid.rst, from the
# final database, whose grid the final ECO route stage builds (flow/eco_final_route.tcl)
doc-tables: $(FLOW_BUILD)/6_final.odb
	$(OPENROAD) -python scripts/pin_table.py $< doc/generated
	$(OPENROAD) -python scripts/grid_table.py $< flow/eco_final_route.tcl doc/generated/grid.inc

# the sign-off drop check's feed points, both ends of every M7 strap, from the final database,
# whose grid the final ECO route stage builds
strap-sources: $(FLOW_BUILD)/6_final.odb
	$(OPENROAD) -python scripts/strap_sources.py $< signoff/ajaccio_bg.sources.toml

# the closing run's figures for the same documents, from the whole sign-off run, and its drop picture
SIGNOFF_OUT ?= build/signoff/full

handoff-figures:
	$(PYTHON_EXE) scripts/handoff_figures.py $(SIGNOFF_OUT) --build $(FLOW_BUILD)
	$(PYTHON_EXE) scripts/ir_map.py $(SIGNOFF_OUT)/ir doc/images/ajaccio_bg_ir.png
