# release 1.1, function of the patched copy
ECO_FUNCTION := $(ECO_BUILD)/function
ECO_CASES := late_run late_reuse late_behind late_switch late_long
ECO_FAULT := $(ECO_DIR)/faults/early_test_shortest_preamble.patch
ECO_FAULT_CASE := late_long
ECO_FUNCTION_CONFIG ?= $(if $(wildcard signoff/ajaccio_bg_late_head_drop.toml),signoff/ajaccio_bg_late_head_drop.toml,$(ECO_FUNCTION)/bench.toml)

.PHONY: eco-cases eco-bench eco-frozen-fails eco-fault eco-function

# cases.patch carries the case files, and they must come out of the patched generator unchanged
eco-cases: $(ECO_SRC)/.patched
	rm -rf $(ECO_FUNCTION)/cases
	mkdir -p $(ECO_FUNCTION)/cases
	cp -r $(ECO_SRC)/model $(ECO_FUNCTION)/cases/
	$(PYTHON_EXE) $(ECO_FUNCTION)/cases/model/gen_cases.py
	@cd $(ECO_FUNCTION)/cases/tests/cases && ls *.vec > ../generated.txt
	@cd $(ECO_SRC)/tests/cases && ls *.vec | diff - $(abspath $(ECO_FUNCTION))/cases/tests/generated.txt
	@for case in $$(cat $(ECO_FUNCTION)/cases/tests/generated.txt); do \
	  cmp $(ECO_FUNCTION)/cases/tests/cases/$$case $(ECO_SRC)/tests/cases/$$case || exit 1; \
	done
	@echo "eco-cases: $$(wc -l < $(ECO_FUNCTION)/cases/tests/generated.txt) case files equal their generator's output"

# temporary sign-off configuration until the ECO's own one is committed
$(ECO_FUNCTION)/bench.toml:
	mkdir -p $(ECO_FUNCTION)
	{ echo 'include = "signoff/ajaccio_bg.limits.toml"'; \
	  echo 'design = "$(ECO_BUILD)/design.json"'; \
	  for macro in fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64; do \
	    printf '\n[[macro]]\nname = "%s"\nmodel = ["%s/models/%s.v"]\n' $$macro $(ECO_SRC) $$macro; \
	  done; } > $@
	$(SIGNOFF) validate $@

eco-bench: $(ECO_SRC)/.patched $(ECO_BUILD)/design.json $(ECO_FUNCTION_CONFIG)
	$(SIGNOFF) run $(ECO_FUNCTION_CONFIG) --only lock,design,bench --out build/signoff/eco_bench

eco-function: $(ECO_SRC)/.patched $(ECO_BUILD)/design.json $(ECO_FUNCTION_CONFIG)
	$(SIGNOFF) run $(ECO_FUNCTION_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/eco_function

# own Verilator builds of the patched bench: on the frozen RTL, on the patched copy and on the
# copy with the deliberate fault
ECO_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO_BENCH_FLAGS := --binary --timing -j 6 -Wno-fatal -Wno-lint -Wno-style --top-module ajaccio_bg_tb -o bench

$(ECO_FUNCTION)/icg_cell.v: $(ECO_KIT_CELLS)
	mkdir -p $(ECO_FUNCTION)
	{ awk '/^primitive altos_latch \(/ {keep = 1} keep {print} /^endprimitive/ && keep {exit}' $<; \
	  awk '/^module ICGx1_ASAP7_75t_R / {keep = 1} keep {print} /^endmodule/ && keep {exit}' $<; } > $@
	grep -q 'module ICGx1_ASAP7_75t_R' $@

$(ECO_FUNCTION)/fault/src/.patched: $(ECO_SRC)/.patched $(ECO_FAULT)
	rm -rf $(ECO_FUNCTION)/fault/src
	mkdir -p $(ECO_FUNCTION)/fault
	cp -r $(ECO_SRC) $(ECO_FUNCTION)/fault/src
	patch -s -p1 -d $(ECO_FUNCTION)/fault/src < $(ECO_FAULT)
	touch $@

eco_rtl = $(1)/bg_pkg.sv $(filter-out $(1)/bg_pkg.sv,$(wildcard $(1)/*.sv))

define eco_bench_rule
$(ECO_FUNCTION)/$(1)/obj/bench: $(2) $(ECO_SRC)/.patched $(ECO_FUNCTION)/icg_cell.v
	rm -rf $(ECO_FUNCTION)/$(1)/obj
	mkdir -p $(ECO_FUNCTION)/$(1)
	verilator $(ECO_BENCH_FLAGS) -Mdir $(ECO_FUNCTION)/$(1)/obj $$(call eco_rtl,$(3)) models/*.v \
	  $(ECO_FUNCTION)/icg_cell.v $(ECO_SRC)/tb/ajaccio_bg_tb.sv > $(ECO_FUNCTION)/$(1)/build.log 2>&1 \
	  || { tail -40 $(ECO_FUNCTION)/$(1)/build.log; exit 1; }
endef

$(eval $(call eco_bench_rule,frozen,$(wildcard rtl/*.sv),rtl))
$(eval $(call eco_bench_rule,patched,,$(ECO_SRC)/rtl))
$(eval $(call eco_bench_rule,faulted,$(ECO_FUNCTION)/fault/src/.patched,$(ECO_FUNCTION)/fault/src/rtl))

# each case must fail on the frozen RTL because a burst behind a run of late heads leaves late
eco-frozen-fails: $(ECO_FUNCTION)/frozen/obj/bench
	@status=0; \
	for case in $(ECO_CASES); do \
	  log=$(ECO_FUNCTION)/frozen/$$case.log; \
	  $< +test=$$case +cases=$(ECO_SRC)/tests/cases +period_ns=0.909 > $$log 2>&1; \
	  $(PYTHON_EXE) scripts/late_burst_fail.py $(ECO_SRC)/tests/cases/$$case.vec $$log || status=1; \
	done; \
	exit $$status

# the fault's case must pass on the patched copy and fail on the faulted one because a burst left late
eco-fault: $(ECO_FUNCTION)/patched/obj/bench $(ECO_FUNCTION)/faulted/obj/bench
	@for copy in patched faulted; do \
	  $(ECO_FUNCTION)/$$copy/obj/bench +test=$(ECO_FAULT_CASE) +cases=$(ECO_SRC)/tests/cases +period_ns=0.909 \
	    > $(ECO_FUNCTION)/$$copy/$(ECO_FAULT_CASE).log 2>&1; \
	  echo "$$copy: $$(grep -m1 'BENCH' $(ECO_FUNCTION)/$$copy/$(ECO_FAULT_CASE).log)"; \
	done
	@grep -qx 'BENCH PASS' $(ECO_FUNCTION)/patched/$(ECO_FAULT_CASE).log || \
	  { echo "$(ECO_FAULT_CASE): does not pass on the patched copy"; exit 1; }
	$(PYTHON_EXE) scripts/late_burst_fail.py $(ECO_SRC)/tests/cases/$(ECO_FAULT_CASE).vec \
	  $(ECO_FUNCTION)/faulted/$(ECO_FAULT_CASE).log
