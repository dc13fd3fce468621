SHELL := /bin/bash
MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := $(basename $(notdir $(wildcard $(MODEL_DIR)/*.m)))
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads 4 --set-capacity 2000000000 --colour off

.PHONY: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.c

# each model must finish inside the time-out and report no error
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@command -v rumur >/dev/null || { echo "rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "No error found|error\(s\) found|states, " $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -eq 124 ]; then echo "model $$name: time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: FAIL, see $(MODEL_BUILD)/$$name.log"; exit 1; fi; \
	  echo "model $$name: PASS"; \
	done

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# planted faults, each a sed edit of a copy that must stop with its own error
MODEL_FAULTS := \
  'depth_two|s/^  DEPTH: 3;/  DEPTH: 2;/|start state differs from the sequential reference' \
  'no_clear|/^      clear_history();$$/d|start state differs from the sequential reference' \
  'early_access|s/ring_pending & !ready & pipeline_empty();/ring_pending \& !ready \& !(exists k: stage_t do k >= 2 \& stage[k].valid endexists);/|ring access meets a pipeline access' \
  'ready_not_held|s/ready := phase = 0 & !ring_pending;/ready := phase = 0;/|ring access within ten cycles of its request' \
  'fill_two|s/if next_p = 1 . next_p = 2 then/if next_p = 1 then/|update loop differs from the unit walk'

model-faults: | $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/faults
	@for fault in $(MODEL_FAULTS); do \
	  IFS='|' read -r name edit message <<< "$$fault"; \
	  copy=$(MODEL_BUILD)/faults/$$name; \
	  sed "$$edit" $(MODEL_DIR)/context_update.m > $$copy.m || exit 1; \
	  if cmp -s $(MODEL_DIR)/context_update.m $$copy.m; then echo "fault $$name: edit did not apply"; exit 1; fi; \
	  rumur $(RUMUR_FLAGS) --output $$copy.c $$copy.m || exit 1; \
	  cc -O2 -mcx16 -o $$copy $$copy.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$copy > $$copy.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$$message" $$copy.log; then \
	    echo "fault $$name: found ($$message)"; \
	  else \
	    echo "fault $$name: NOT FOUND (exit $$status), see $$copy.log"; exit 1; \
	  fi; \
	done
