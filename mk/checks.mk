SHELL := /bin/bash
SCAN_NETLIST ?= $(FLOW_BUILD)/3_place.v
SCAN_CHAINS ?= $(FLOW_BUILD)/3_2_scan.chains
RESET_NETLIST ?= $(FLOW_BUILD)/1_synth.v
FAULT_BUILD := $(FLOW_BUILD)/faults

.PHONY: scan-sim reset-sim scan-faults sim-faults

# the placed netlist until the final one exists: make scan-sim SCAN_NETLIST=...
scan-sim: $(FLOW_BUILD)/3_place.odb
	$(PYTHON_EXE) scripts/scan_shift_sim.py $(SCAN_NETLIST) $(SCAN_CHAINS) --out $(FLOW_BUILD)/scan_sim

reset-sim: $(RESET_NETLIST)
	$(PYTHON_EXE) scripts/reset_sim.py $(RESET_NETLIST) --out $(FLOW_BUILD)/reset_sim

# planted faults, each of which its check must report
scan-faults: $(FLOW_BUILD)/3_place.odb
	$(OPENROAD) -python scripts/scan_faults.py $< $(SHIFT_SDC)

SCAN_FAULTS := \
  'swapped_links|^MISMATCH chain 0 cycle' \
  'reordered|^MISMATCH chain 0 flop'

sim-faults: $(FLOW_BUILD)/3_place.odb $(RESET_NETLIST)
	@mkdir -p $(FAULT_BUILD)
	@for fault in $(SCAN_FAULTS); do \
	  IFS='|' read -r name message <<< "$$fault"; \
	  $(PYTHON_EXE) scripts/netlist_faults.py $$name $(SCAN_NETLIST) $(SCAN_CHAINS) $(FAULT_BUILD)/$$name.v || exit 1; \
	  if $(PYTHON_EXE) scripts/scan_shift_sim.py $(FAULT_BUILD)/$$name.v $(SCAN_CHAINS) \
	      --out $(FAULT_BUILD)/$$name > $(FAULT_BUILD)/$$name.log 2>&1; then \
	    echo "fault $$name: NOT FOUND, see $(FAULT_BUILD)/$$name.log"; exit 1; fi; \
	  grep -q "$$message" $(FAULT_BUILD)/$$name.log \
	    || { echo "fault $$name: failed without '$$message', see $(FAULT_BUILD)/$$name.log"; exit 1; }; \
	  echo "fault $$name: found ($$(grep -m1 "$$message" $(FAULT_BUILD)/$$name.log))"; \
	done
	$(PYTHON_EXE) scripts/netlist_faults.py reset_cut $(RESET_NETLIST) $(FAULT_BUILD)/reset_cut.v
	@if $(PYTHON_EXE) scripts/reset_sim.py $(FAULT_BUILD)/reset_cut.v --out $(FAULT_BUILD)/reset_cut \
	    > $(FAULT_BUILD)/reset_cut.log 2>&1; then \
	  echo "fault reset_cut: NOT FOUND, see $(FAULT_BUILD)/reset_cut.log"; exit 1; fi
	@grep -q "^UNKNOWN .* clk_line cycles" $(FAULT_BUILD)/reset_cut.log \
	  || { echo "fault reset_cut: failed without an unknown port output"; exit 1; }
	@echo "fault reset_cut: found ($$(grep -m1 '^UNKNOWN' $(FAULT_BUILD)/reset_cut.log | cut -c1-60))"
