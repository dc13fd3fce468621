TRIAL_BUILD ?= build/trial_r90
export TRIAL_BUILD TRIAL_ORIENT TRIAL_SHIFT TRIAL_DROP TRIAL_HALO TRIAL_LAYERS TRIAL_MACRO_LEF TRIAL_MOVE

.PHONY: trial-r90 trial-floorplan

# one turned alloc-id bank routed alone. the target fails unless the detailed
# router ends with no violation and every net routed.
trial-r90: $(TECH_BUILD)/asap7_tech_m7.lef
	mkdir -p $(TRIAL_BUILD)
	$(OPENROAD) -log $(TRIAL_BUILD)/trial_r90.log flow/trial_r90.tcl > /dev/null || \
	  { grep -E "^trial:|^\[ERROR" $(TRIAL_BUILD)/trial_r90.log; exit 1; }
	grep -E "^trial:|^\[ERROR" $(TRIAL_BUILD)/trial_r90.log

# macros of the block's floorplan, each routed alone in the block's outline at
# its own position and orientation; a pattern picks one macro by instance name,
# and TRIAL_MOVE="dx dy" (nm) moves each off that position
FLOORPLAN_TRIAL_BUILD ?= build/trial_floorplan
FLOORPLAN_TRIALS ?= alloc_way..0 alloc_way..1 sram_onu sram_profile slice0
TRIAL_FLOORPLAN ?= $(FLOW_BUILD)/2_floorplan.odb

trial-floorplan: $(TECH_BUILD)/asap7_tech_m7.lef $(TRIAL_FLOORPLAN)
	@status=0; for pattern in $(foreach trial,$(FLOORPLAN_TRIALS),'$(trial)'); do \
	  out=$(FLOORPLAN_TRIAL_BUILD)/$$(echo "$$pattern" | tr -c 'a-z0-9\n' '_'); mkdir -p $$out; \
	  TRIAL_BUILD=$$out TRIAL_FLOORPLAN=$(TRIAL_FLOORPLAN) TRIAL_INST="$$pattern" \
	    $(OPENROAD) -log $$out/trial_r90.log flow/trial_r90.tcl > /dev/null || status=1; \
	  grep -E "^trial:|^\[ERROR" $$out/trial_r90.log; \
	done; exit $$status

# the ECO stage's changes applied to the routed block and only the changed nets routed again, on
# the block's other wires (flow/trial_eco_route.tcl); fails unless that route ends clean
ECO_ROUTE_TRIAL_BUILD ?= build/trial_eco_route
.PHONY: trial-eco-route
trial-eco-route: $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_3_eco.odb
	mkdir -p $(ECO_ROUTE_TRIAL_BUILD)
	TRIAL_BUILD=$(ECO_ROUTE_TRIAL_BUILD) $(ROUTE_OPENROAD) -log $(ECO_ROUTE_TRIAL_BUILD)/trial_eco_route.log \
	  flow/trial_eco_route.tcl > /dev/null || { grep -E "^eco_route:|^\[ERROR" $(ECO_ROUTE_TRIAL_BUILD)/trial_eco_route.log; exit 1; }
	grep -E "^eco_route:|^\[ERROR" $(ECO_ROUTE_TRIAL_BUILD)/trial_eco_route.log
