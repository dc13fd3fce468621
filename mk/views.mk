# the folder of the views and their logs: the final build's, or the ECO's (mk/eco.mk)
VIEWS_BUILD ?= $(FLOW_BUILD)
VIEWS := $(VIEWS_BUILD)/views
VIEWS_WORK := $(VIEWS_BUILD)/views_work
VIEWS_DB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_NETLIST ?= $(FLOW_BUILD)/6_final.v
VIEWS_SPEF ?= $(FLOW_BUILD)/6_final.spef
VIEWS_GDS ?= $(FLOW_BUILD)/6_final.gds
VIEWS_UNANNOTATED ?= 0
STA ?= sta -no_init -threads $(FLOW_THREADS) -exit
export VIEWS_DB VIEWS_UNANNOTATED

VIEW_FILES := $(addprefix $(VIEWS)/ajaccio_bg,.gds .v .spef .lef _slow.lib _fast.lib _func.sdc _shift.sdc)
MODE_SDC_func := $(FLOW_SDC)
MODE_SDC_shift := $(SHIFT_SDC)

.PHONY: views views-faults

$(STAMPS)/views_lef: FORCE
	@$(STAMP) $@ flow/views_lef.py

$(STAMPS)/views_sdc: FORCE
	@$(STAMP) $@ flow/views_sdc.tcl flow/load.tcl $(FLOW_SCRIPTS) $(FLOW_SDC) $(SHIFT_SDC)

$(STAMPS)/views_model: FORCE
	@$(STAMP) $@ flow/views_model.tcl $(FLOW_SCRIPTS)

# the final stage writes its netlist and SPEF beside the database
$(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb ;

$(VIEWS)/ajaccio_bg.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/ajaccio_bg.v: $(VIEWS_NETLIST)
	mkdir -p $(VIEWS)
	cp $< $@

# one extraction rule file serves both corners, so one SPEF serves both
$(VIEWS)/ajaccio_bg.spef: $(VIEWS_SPEF)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/ajaccio_bg.lef: $(VIEWS_DB) $(STAMPS)/views_lef
	mkdir -p $(VIEWS) $(VIEWS_WORK) $(VIEWS_BUILD)/logs
	$(OPENROAD) -python flow/views_lef.py $(VIEWS_DB) $(VIEWS_WORK)/ajaccio_bg_abstract.lef $@ > $(VIEWS_BUILD)/logs/views_lef.log

$(VIEWS)/ajaccio_bg_%.sdc: $(VIEWS_DB) $(STAMPS)/views_sdc $(FLOW_BUILD)/lib/.unpacked
	mkdir -p $(VIEWS) $(VIEWS_WORK) $(VIEWS_BUILD)/logs
	VIEWS_MODE_SDC=$(MODE_SDC_$*) VIEWS_SDC=$@ VIEWS_WORK=$(VIEWS_WORK) \
	  $(OPENROAD) -log $(VIEWS_BUILD)/logs/views_sdc_$*.log flow/views_sdc.tcl > /dev/null

# the functional constraints less the ports' driving cell, for the timing models
$(VIEWS_WORK)/ajaccio_bg_model.sdc: $(FLOW_SDC)
	mkdir -p $(VIEWS_WORK)
	grep -q '^set_driving_cell ' $<
	sed '/^set_driving_cell /d' $< > $@
	! grep -q 'set_driving_cell' $@

$(VIEWS)/ajaccio_bg_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_WORK)/ajaccio_bg_model.sdc $(STAMPS)/views_model $(FLOW_BUILD)/lib/.unpacked
	mkdir -p $(VIEWS) $(VIEWS_BUILD)/logs
	VIEWS_CORNER=$* VIEWS_LIB=$@ VIEWS_MODEL_SDC=$(VIEWS_WORK)/ajaccio_bg_model.sdc VIEWS_SPEF=$(VIEWS_SPEF) \
	  $(OPENROAD) -log $(VIEWS_BUILD)/logs/views_lib_$*.log flow/views_model.tcl > /dev/null

# each view read by a tool that takes it
check_gds = $(PYTHON_EXE) scripts/check_gds_layers.py $(1)/ajaccio_bg.gds ajaccio_bg
check_block = VIEWS_DIR=$(1) VIEWS_WORK=$(VIEWS_WORK) $(OPENROAD) scripts/check_views_block.tcl
check_mode = VIEWS_DIR=$(1) VIEWS_MODE=$(2) $(STA) scripts/check_views_sta.tcl

# every check runs, and any failing fails the target
views: $(VIEW_FILES) $(TECH_BUILD)/asap7_tech_m7.lef
	@mkdir -p $(VIEWS_BUILD)/reports $(VIEWS_BUILD)/logs $(VIEWS_WORK)
	@status=0; \
	$(call check_gds,$(VIEWS)) > $(VIEWS_BUILD)/logs/views_gds.log 2>&1 || status=1; \
	$(call check_block,$(VIEWS)) > $(VIEWS_BUILD)/logs/views_block.log 2>&1 || status=1; \
	for mode in func shift; do \
	  $(call check_mode,$(VIEWS),$$mode) > $(VIEWS_BUILD)/logs/views_$$mode.log 2>&1 || status=1; \
	done; \
	{ echo "views of $(VIEWS_DB) ($$(sha256sum < $(VIEWS_DB) | cut -c1-16))"; \
	  for file in $(VIEW_FILES); do echo "$$(sha256sum < $$file | cut -c1-16) $$(stat -c %s $$file) $$file"; done; \
	  for check in gds block func shift; do \
	    echo "$$check: $(VIEWS_BUILD)/logs/views_$$check.log"; \
	    grep -E '^(views|check_gds_layers): ' $(VIEWS_BUILD)/logs/views_$$check.log | sed 's/^views: /  /; s/^check_gds_layers: /  /'; \
	    grep -qE '^(views: .*pass$$|check_gds_layers: pass)' $(VIEWS_BUILD)/logs/views_$$check.log || echo "  no pass"; \
	  done; } > $(VIEWS_BUILD)/reports/views.rpt; \
	cat $(VIEWS_BUILD)/reports/views.rpt; \
	exit $$status

# planted faults, each a spoilt copy of one view that its check must refuse: the file cut
# in half, the SPEF cut at the net nearest its middle, or a port that the netlist does not have
VIEW_FAULTS := \
  'lef|block|ajaccio_bg.lef|half' \
  'lib|block|ajaccio_bg_fast.lib|half' \
  'sdc|func|ajaccio_bg_func.sdc|port' \
  'spef|shift|ajaccio_bg.spef|half' \
  'spef_nets|func|ajaccio_bg.spef|nets' \
  'gds|gds|ajaccio_bg.gds|half'

views-faults: $(VIEW_FILES)
	@for fault in $(VIEW_FAULTS); do \
	  IFS='|' read -r name check file edit <<< "$$fault"; \
	  copy=$(VIEWS_WORK)/faults/$$name; rm -rf $$copy; mkdir -p $$copy; \
	  for view in $(VIEW_FILES); do ln -s $$(realpath $$view) $$copy/; done; \
	  rm $$copy/$$file; \
	  size=$$(stat -c %s $(VIEWS)/$$file); \
	  if [ $$edit = half ]; then head -c $$(( size / 2 )) $(VIEWS)/$$file > $$copy/$$file; \
	  elif [ $$edit = nets ]; then awk -v limit=$$(( size / 2 )) '/^\*D_NET/ && total > limit { exit } { total += length($$0) + 1; print }' \
	    $(VIEWS)/$$file > $$copy/$$file; \
	  else sed 's/\[get_ports {alloc_data\[0\]}\]/[get_ports {alloc_data[64]}]/' $(VIEWS)/$$file > $$copy/$$file; fi; \
	  if cmp -s $(VIEWS)/$$file $$copy/$$file; then echo "fault $$name: edit did not apply"; exit 1; fi; \
	  case $$check in \
	    gds) $(call check_gds,$$copy) ;; \
	    block) $(call check_block,$$copy) ;; \
	    *) $(call check_mode,$$copy,$$check) ;; \
	  esac > $$copy.log 2>&1 && { echo "fault $$name: NOT FOUND, see $$copy.log"; exit 1; }; \
	  echo "fault $$name: found ($$(grep -m1 -E 'FAIL|Error|ERROR' $$copy.log | cut -c1-120))"; \
	done
