# release 1.1: late heads dropped before their profile fetch, as a functional ECO on the
# signed-off database. The patches in eco/late_head_drop apply to a copy of the frozen sources
ECO_NAME := late_head_drop
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_COPIED := rtl model tb tests models design.json

.PHONY: eco-src

eco-src: $(ECO_SRC)/.patched

$(ECO_BUILD)/stamps/src: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort)

$(ECO_SRC)/.patched: $(ECO_BUILD)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# design.json of the copy, its paths taken from the project's root
$(ECO_BUILD)/design.json: $(ECO_SRC)/.patched
	$(PYTHON_EXE) scripts/eco_design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# the ECO stage on the signed-off routed database of release 1.0
ECO_FLOW := $(ECO_BUILD)/flow
ECO_ENV := FLOW_BUILD=$(FLOW_BUILD) ECO_FLOW_BUILD=$(ECO_FLOW)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_CONFIG := signoff/ajaccio_bg_late_head_drop.toml

.PHONY: eco-synth eco-stage eco-signoff eco-signoff-run eco-final-checks eco-views

$(ECO_STAMPS)/synth: FORCE
	@$(STAMP) $@ $(ECO_DIR)/rtl.patch rtl/*.sv flow/synth.tcl $(FLOW_SCRIPTS)
$(ECO_STAMPS)/logic: FORCE
	@$(STAMP) $@ flow/eco_late_head_drop_logic.py flow/eco_late_head_drop_synth.tcl $(ECO_DIR)/early_test.sv $(FLOW_SCRIPTS)
$(ECO_STAMPS)/apply: FORCE
	@$(STAMP) $@ flow/eco_late_head_drop_apply.py
$(ECO_STAMPS)/place: FORCE
	@$(STAMP) $@ flow/eco_late_head_drop_place.tcl flow/report.tcl flow/load.tcl $(FLOW_SCRIPTS) $(FLOW_SDC)
$(ECO_STAMPS)/clear: FORCE
	@$(STAMP) $@ flow/eco_late_head_drop_clear.py $(ECO_DIR)/unwire.txt $(ECO_DIR)/move.txt flow/load.tcl $(FLOW_SCRIPTS)
$(ECO_STAMPS)/restore: FORCE
	@$(STAMP) $@ flow/eco_late_head_drop_restore.py flow/eco_late_head_drop_check.tcl $(FLOW_SCRIPTS)
$(ECO_STAMPS)/route: FORCE
	@$(STAMP) $@ flow/eco_late_head_drop_route.py flow/eco_late_head_drop_route.sh flow/eco_late_head_drop_check.tcl $(ECO_DIR)/unwire.txt flow/load.tcl $(FLOW_SCRIPTS)
$(ECO_STAMPS)/vt: FORCE
	@$(STAMP) $@ flow/eco_late_head_drop_vt.tcl flow/report.tcl flow/load.tcl $(FLOW_SCRIPTS) $(FLOW_SDC)
$(ECO_STAMPS)/final: FORCE
	@$(STAMP) $@ flow/eco_late_head_drop_final.tcl flow/report.tcl flow/load.tcl $(FLOW_SCRIPTS) $(FLOW_SDC)

# the patched copy, synthesised with the frozen script, for equivalence
eco-synth: $(ECO_FLOW)/1_synth.v

$(ECO_FLOW)/lib/.unpacked: $(FLOW_BUILD)/lib/.unpacked
	mkdir -p $(ECO_FLOW)
	ln -sfn $(abspath $(FLOW_BUILD)/lib) $(ECO_FLOW)/lib

$(ECO_FLOW)/1_synth.v: $(ECO_STAMPS)/synth $(ECO_FLOW)/lib/.unpacked | $(ECO_SRC)/.patched
	mkdir -p $(ECO_FLOW)/logs
	FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" yosys -q -c flow/synth.tcl -l $(ECO_FLOW)/logs/1_synth.log > /dev/null
	$(PYTHON_EXE) scripts/check_vt.py $@

# the added logic of each lane on the database's nets, mapped as the frozen script maps
$(ECO_FLOW)/7_1_logic.v: $(FLOW_BUILD)/6_final.odb $(ECO_STAMPS)/logic $(FLOW_BUILD)/lib/.unpacked
	mkdir -p $(ECO_FLOW)/logs
	$(OPENROAD) -python flow/eco_late_head_drop_logic.py $< $@ $(ECO_FLOW)/7_1_logic.json > $(ECO_FLOW)/logs/7_1_logic.log
	$(ECO_ENV) yosys -q -c flow/eco_late_head_drop_synth.tcl -l $(ECO_FLOW)/logs/7_1_synth.log > /dev/null

# the netlist patched at pop, late and head_ok, registers on the tree's leaves and in the chains
# clock arrival on the leaves of release 1.0's register tree, which choose the new registers' leaves
$(ECO_FLOW)/7_2_leaves.txt: $(FLOW_BUILD)/6_final.odb flow/eco_late_head_drop_leaves.tcl flow/load.tcl $(FLOW_SDC)
	mkdir -p $(ECO_FLOW)/logs
	$(ECO_ENV) $(OPENROAD) -log $(ECO_FLOW)/logs/7_2_leaves.log flow/eco_late_head_drop_leaves.tcl > /dev/null
	grep '^eco_leaves:' $(ECO_FLOW)/logs/7_2_leaves.log

$(ECO_FLOW)/7_2_netlist.odb: $(ECO_FLOW)/7_1_logic.v $(FLOW_BUILD)/4_1_scan.chains $(ECO_FLOW)/7_2_leaves.txt $(ECO_STAMPS)/apply
	$(OPENROAD) -python flow/eco_late_head_drop_apply.py $(FLOW_BUILD)/6_final.odb $(ECO_FLOW)/7_1_cells_laneLANE.v \
	  $(ECO_FLOW)/7_1_logic.json $(FLOW_BUILD)/4_1_scan.chains $(ECO_FLOW)/7_2_leaves.txt $@ $(ECO_FLOW)/7_2_scan.chains \
	  > $(ECO_FLOW)/logs/7_2_netlist.log
	grep '^eco_apply:' $(ECO_FLOW)/logs/7_2_netlist.log

$(ECO_FLOW)/7_2_scan.chains: $(ECO_FLOW)/7_2_netlist.odb ;

$(ECO_FLOW)/7_3_place.odb: $(ECO_FLOW)/7_2_netlist.odb $(ECO_STAMPS)/place
	$(ECO_ENV) $(OPENROAD) -log $(ECO_FLOW)/logs/7_3_place.log flow/eco_late_head_drop_place.tcl > /dev/null
	grep -E '^(eco_place|stage)' $(ECO_FLOW)/logs/7_3_place.log

# the added cells moved off the wires that the route holds, or the held nets that they still meet
# routed again (flow/eco_late_head_drop_clear.py)
$(ECO_FLOW)/7_3_clear.odb: $(ECO_FLOW)/7_3_place.odb $(ECO_STAMPS)/clear
	$(ECO_ENV) $(OPENROAD) -python flow/eco_late_head_drop_clear.py > $(ECO_FLOW)/logs/7_3_clear.log
	grep '^eco_clear:' $(ECO_FLOW)/logs/7_3_clear.log

$(ECO_FLOW)/7_3_clear_nets.txt: $(ECO_FLOW)/7_3_clear.odb ;

# the router's DRC check of release 1.0's database, against which the route's checks count
$(ECO_FLOW)/reports/7_4_route_baseline.rpt: $(FLOW_BUILD)/6_final.odb flow/eco_late_head_drop_check.tcl
	mkdir -p $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	$(ECO_ENV) CHECK_DB=$< CHECK_OUT=$@.tmp $(ROUTE_OPENROAD) -log $(ECO_FLOW)/logs/7_4_route_baseline.log \
	  flow/eco_late_head_drop_check.tcl > /dev/null
	grep '^eco_check:' $(ECO_FLOW)/logs/7_4_route_baseline.log
	mv $@.tmp $@

# the touched nets with every other net held, in rounds (flow/eco_late_head_drop_route.py)
$(ECO_FLOW)/7_4_route.odb: $(ECO_FLOW)/7_4_access.odb $(ECO_FLOW)/7_3_clear_nets.txt $(ECO_FLOW)/reports/7_4_route_baseline.rpt \
  $(ECO_STAMPS)/route
	mkdir -p $(ECO_FLOW)/reports
	FLOW_BUILD=$(FLOW_BUILD) ROUTE_THREADS=$(ROUTE_THREADS) flow/eco_late_head_drop_route.sh $(ECO_FLOW)

# release 1.0's wires back on the nets that the repair rounds changed where the check allows
# (flow/eco_late_head_drop_restore.py)
$(ECO_FLOW)/7_4_restore.odb: $(ECO_FLOW)/7_4_route.odb $(FLOW_BUILD)/6_final.odb \
  $(ECO_FLOW)/reports/7_4_route_baseline.rpt $(ECO_STAMPS)/restore
	$(ECO_ENV) FLOW_THREADS=$(ROUTE_THREADS) openroad -no_init -exit -python flow/eco_late_head_drop_restore.py \
	  > $(ECO_FLOW)/logs/7_4_restore.log
	grep '^eco_restore:' $(ECO_FLOW)/logs/7_4_restore.log

# Vt swaps of the added and touched cells on the extracted route, then the final database with
# them, fill, and its extraction
$(ECO_FLOW)/reports/7_5_vt_swaps.rpt: $(ECO_FLOW)/7_4_restore.odb $(ECO_STAMPS)/vt
	$(ECO_ENV) $(ROUTE_OPENROAD) -log $(ECO_FLOW)/logs/7_5_vt.log flow/eco_late_head_drop_vt.tcl > /dev/null
	grep -E '^(eco_final|stage)' $(ECO_FLOW)/logs/7_5_vt.log

$(ECO_FLOW)/7_final.odb: $(ECO_FLOW)/reports/7_5_vt_swaps.rpt $(ECO_STAMPS)/final
	$(ECO_ENV) $(ROUTE_OPENROAD) -log $(ECO_FLOW)/logs/7_final.log flow/eco_late_head_drop_final.tcl > /dev/null
	grep -E '^(eco_final|stage)' $(ECO_FLOW)/logs/7_final.log

$(ECO_FLOW)/7_final.v $(ECO_FLOW)/7_final.spef $(ECO_FLOW)/7_final.def: $(ECO_FLOW)/7_final.odb ;

$(ECO_FLOW)/7_final.gds: $(ECO_FLOW)/7_final.def $(TECH_BUILD)/asap7_tech_m7.lef
	klayout -zz -r flow/stream_gds.py -rd tech=$(TECH_BUILD)/asap7_m7.lyt -rd lefs="$(STREAM_LEFS)" \
	  -rd cells="$(STREAM_CELLS)" -rd design=$< -rd top=ajaccio_bg \
	  -rd allow_empty='fake.*' -rd out=$(ECO_FLOW)/7_stream.gds > $(ECO_FLOW)/logs/7_gds.log
	$(PYTHON_EXE) scripts/check_gds_layers.py $(ECO_FLOW)/7_stream.gds ajaccio_bg
	mv $(ECO_FLOW)/7_stream.gds $@

eco-stage: $(ECO_FLOW)/7_final.odb $(ECO_FLOW)/7_final.gds

# setup and hold of both modes at both corners, on release 1.0's database and on the ECO's
TIMING_release10 := TIMING_DB=$(FLOW_BUILD)/6_final.odb TIMING_SPEF=$(FLOW_BUILD)/6_final.spef
TIMING_eco := TIMING_DB=$(ECO_FLOW)/7_final.odb TIMING_SPEF=$(ECO_FLOW)/7_final.spef
TIMING_SDC_func := $(FLOW_SDC)
TIMING_SDC_shift := $(SHIFT_SDC)
ECO_TIMING := $(foreach db,release10 eco,$(foreach mode,func shift,$(ECO_FLOW)/logs/timing_$(db)_$(mode).log))

$(ECO_FLOW)/logs/timing_release10_%.log: $(FLOW_BUILD)/6_final.odb flow/eco_late_head_drop_timing.tcl
	mkdir -p $(ECO_FLOW)/logs
	$(ECO_ENV) $(TIMING_release10) TIMING_SDC=$(TIMING_SDC_$*) TIMING_STAGE=release10_$* \
	  $(OPENROAD) -log $@.tmp flow/eco_late_head_drop_timing.tcl > /dev/null
	mv $@.tmp $@

$(ECO_FLOW)/logs/timing_eco_%.log: $(ECO_FLOW)/7_final.odb flow/eco_late_head_drop_timing.tcl
	mkdir -p $(ECO_FLOW)/logs
	$(ECO_ENV) $(TIMING_eco) TIMING_SDC=$(TIMING_SDC_$*) TIMING_STAGE=eco_$* \
	  $(OPENROAD) -log $@.tmp flow/eco_late_head_drop_timing.tcl > /dev/null
	mv $@.tmp $@

$(ECO_FLOW)/reports/eco_timing.rpt: $(ECO_TIMING)
	grep -h '^stage ' $^ > $@
	test $$(wc -l < $@) -eq 4
	cat $@

# the netlist that equivalence compares with: release 1.0's top module and the patched slices
$(ECO_FLOW)/1_synth_eco.v: $(FLOW_BUILD)/1_synth.v $(ECO_FLOW)/1_synth.v scripts/eco_synth_netlist.py
	$(PYTHON_EXE) scripts/eco_synth_netlist.py $(FLOW_BUILD)/1_synth.v $(ECO_FLOW)/1_synth.v $@

$(ECO_FLOW)/7_4_access.odb: $(ECO_FLOW)/7_3_clear.odb flow/eco_late_head_drop_access.tcl
	$(ECO_ENV) $(ROUTE_OPENROAD) -log $(ECO_FLOW)/logs/7_4_access.log flow/eco_late_head_drop_access.tcl > /dev/null

# sign-off of release 1.1, the project's own checks on its netlist and database, and its views
eco-signoff: eco-stage
	$(MAKE) -k -j 3 eco-signoff-run eco-final-checks eco-views

eco-signoff-run: eco-stage $(ECO_FLOW)/1_synth_eco.v $(ECO_BUILD)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) -j 8 --record --out build/signoff/eco_full

eco-final-checks: eco-stage $(ECO_FLOW)/reports/eco_timing.rpt
	$(PYTHON_EXE) scripts/scan_shift_sim.py $(ECO_FLOW)/7_final.v $(ECO_FLOW)/7_2_scan.chains --out $(ECO_FLOW)/scan_sim_final
	$(PYTHON_EXE) scripts/reset_sim.py $(ECO_FLOW)/7_final.v --out $(ECO_FLOW)/reset_sim_final
	$(OPENROAD) -python scripts/check_floorplan.py $(FLOW_BUILD)/2_floorplan.odb $(ECO_FLOW)/7_final.odb
	$(OPENROAD) -python scripts/check_scan.py $(ECO_FLOW)/7_final.odb $(SHIFT_SDC)
	$(OPENROAD) -python scripts/check_grid.py $(ECO_FLOW)/7_final.odb
	$(PYTHON_EXE) scripts/check_vt.py $(ECO_FLOW)/7_final.v

eco-views: eco-stage
	$(MAKE) views VIEWS_BUILD=$(ECO_FLOW) VIEWS_DB=$(ECO_FLOW)/7_final.odb VIEWS_NETLIST=$(ECO_FLOW)/7_final.v \
	  VIEWS_SPEF=$(ECO_FLOW)/7_final.spef VIEWS_GDS=$(ECO_FLOW)/7_final.gds

# the added cells in blue on the ECO's database
picture-eco: $(ECO_FLOW)/7_final.odb
	$(OPENROAD) -python scripts/layout_picture.py $< doc/images/ajaccio_bg_eco_cells.png \
	  '^(u_slice[0-3]/u_lane/(eco_[0-9]+$$|copy_counts|early_|select_(q|prior)\$$)|eco_(tap|hold)_[0-9]+$$)'
