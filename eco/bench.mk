ECO_MODEL_PATCH := eco/model.patch
ECO_MODEL_FILES := $(addprefix $(ECO_DIR)/model/,hoopoe_cm.py cases.py stimulus.py timeline.py)
ECO_BENCH_PATCH := $(wildcard eco/bench.patch)
ECO_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
ECO_BENCH_PLUSARGS := $(shell python3 -c 'import json; print(" ".join(entry.replace(" ", ",") for entry in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_CASES := tests/cases/eco1
ECO_CASE_RUNS := overflow

.PHONY: eco-model eco-tb eco-cases eco-bench eco-ci

eco-model: $(ECO_MODEL_FILES)

$(ECO_MODEL_FILES) &: $(wildcard model/*.py) $(ECO_MODEL_PATCH)
	$(call eco_copy,model,$(ECO_MODEL_PATCH))
	@test -z "$$(find $(ECO_DIR)/model -name '*.orig' -o -name '*.rej')"

# the bench is copied as it is unless eco/bench.patch exists
eco-tb: $(ECO_BENCH_FILES)

$(ECO_BENCH_FILES) &: $(wildcard tb/*) $(ECO_BENCH_PATCH)
	rm -rf $(ECO_DIR)/tb.new && mkdir -p $(ECO_DIR)/tb.new
	cp -r tb/. $(ECO_DIR)/tb.new/
	$(if $(ECO_BENCH_PATCH),patch -d $(ECO_DIR)/tb.new -p2 --no-backup-if-mismatch -s < $(ECO_BENCH_PATCH))
	rm -rf $(ECO_DIR)/tb && mv $(ECO_DIR)/tb.new $(ECO_DIR)/tb
	@test -z "$$(find $(ECO_DIR)/tb -name '*.orig' -o -name '*.rej')"

# the cases of the ECO's own runs, which are committed; the release 1.1 cases stay as they are
eco-cases: $(ECO_MODEL_FILES)
	python3 $(ECO_DIR)/model/cases.py --out $(ECO_CASES) $(ECO_CASE_RUNS)

$(ECO_BENCH_DIR)/obj/V$(BENCH_TOP): $(ECO_RTL_FILES) $(ECO_BENCH_FILES)
	@mkdir -p $(ECO_BENCH_DIR)
	$(BENCH_VERILATOR) --top $(BENCH_TOP) -Mdir $(ECO_BENCH_DIR)/obj $(ECO_RTL_FILES) $(ECO_BENCH_FILES) \
	    $(BENCH_MODELS) > $(ECO_BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(ECO_BENCH_DIR)/build.log; exit 1; }

# every run of eco/design.json, release 1.1's included, on the patched RTL
eco-bench: $(ECO_BENCH_DIR)/obj/V$(BENCH_TOP)
	@test -n "$(ECO_BENCH_PLUSARGS)" || { echo "$(ECO_DESIGN) lists no bench runs"; exit 1; }
	@failed=0; \
	for entry in $(ECO_BENCH_PLUSARGS); do \
	    plusargs="$${entry//,/ }"; \
	    log=$(ECO_BENCH_DIR)/$$(echo "$${entry//+/}" | tr '=,/' '-__').log; \
	    $(call bench_run,$<,$$plusargs,$$log); \
	done; \
	test $$failed -eq 0

# what CI runs for the ECO copy
eco-ci: $(ECO_RTL_FILES) $(ECO_MODEL_FILES) $(ECO_BENCH_FILES)
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/eco1-function

# the overflow report reset to 1 or left without its reset, proved invisible at the outputs
ECO_SURVIVOR_DIR := $(ECO_DIR)/survivors
ECO_SURVIVOR_SBY := checks/survivors/overflow_report.sby
ECO_SURVIVOR_SOURCES := $(ECO_SURVIVOR_SBY) checks/survivors/overflow_report_pair.sv checks/survivors/cells.v \
                        checks/survivors/formal_steps.v $(ECO_RTL_FILES)

.PHONY: eco-prove-survivors eco-prove-survivors-negative

define eco_prove_task
rm -rf $(ECO_SURVIVOR_DIR)/$(1); \
timeout $(SURVIVOR_SECONDS) sby -d $(ECO_SURVIVOR_DIR)/$(1) $(ECO_SURVIVOR_SBY) $(1) > $(ECO_SURVIVOR_DIR)/$(1).log 2>&1; \
status=$$(cat $(ECO_SURVIVOR_DIR)/$(1)/status 2>/dev/null | cut -d ' ' -f 1); \
echo "$(1): $${status:-no status} after $$(grep -o 'Elapsed clock time.*' $(ECO_SURVIVOR_DIR)/$(1).log | tail -n 1)"; \
test "$$status" = "$(2)"
endef

eco-prove-survivors: $(ECO_SURVIVOR_SOURCES)
	@mkdir -p $(ECO_SURVIVOR_DIR)
	@$(call eco_prove_task,overflow_reset,PASS)
	@$(call eco_prove_task,overflow_no_reset,PASS)
	@echo "SURVIVOR PROOFS PASS: overflow_reset overflow_no_reset"

# the register also loaded only by writes that set bit 1, which leaves its reset value visible
eco-prove-survivors-negative: $(ECO_SURVIVOR_SOURCES)
	@mkdir -p $(ECO_SURVIVOR_DIR)
	@$(call eco_prove_task,overflow_reset_visible,FAIL)
	@echo "SURVIVOR NEGATIVE PASS: the visible change failed its proof"

# faults of the ECO's own logic, which the mutant draw does not reach: each is planted in a copy of the patched RTL,
# and the overflow run must fail on it
ECO_FAULTS := $(basename $(notdir $(wildcard eco/faults/*.patch)))
ECO_FAULT_DIR := $(ECO_DIR)/faults
ECO_FAULT_RUN := +test=eco1/overflow

.PHONY: eco-bench-faults

eco-bench-faults: $(ECO_RTL_FILES) $(ECO_BENCH_FILES)
	@test -n "$(ECO_FAULTS)" || { echo "eco/faults holds no patch"; exit 1; }
	@failed=0; \
	for fault in $(ECO_FAULTS); do \
	    copy=$(ECO_FAULT_DIR)/$$fault; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO_DIR)/rtl $$copy/rtl; \
	    patch -d $$copy/rtl -p4 -s --no-backup-if-mismatch < eco/faults/$$fault.patch || { failed=$$((failed + 1)); continue; }; \
	    $(BENCH_VERILATOR) --top $(BENCH_TOP) -Mdir $$copy/obj $(patsubst $(ECO_DIR)/%,$$copy/%,$(ECO_RTL_FILES)) \
	        $(ECO_BENCH_FILES) $(BENCH_MODELS) > $$copy/build.log 2>&1 || { echo "$$fault: build failed"; failed=$$((failed + 1)); continue; }; \
	    $$copy/obj/V$(BENCH_TOP) $(ECO_FAULT_RUN) +period_ns=$(BENCH_PERIOD_NS) +verilator+quiet > $$copy/run.log 2>&1; \
	    if grep -q "BENCH FAIL" $$copy/run.log; then \
	        echo "$$fault: caught, $$(grep -m 1 'BENCH FAIL' $$copy/run.log)"; \
	    else \
	        echo "$$fault: NOT CAUGHT"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

# the copy's bench in the four-state simulator, with the runs and pass rule of release 1.1's
eco-bench-four-state: RTL_FILES = $(ECO_RTL_FILES)
eco-bench-four-state: BENCH_FILES = $(ECO_BENCH_FILES)
eco-bench-four-state: BENCH_PLUSARGS = $(ECO_BENCH_PLUSARGS)
eco-bench-four-state: FOUR_STATE_DIR = $(ECO_DIR)/four_state
.PHONY: eco-bench-four-state
eco-bench-four-state: $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(ECO_DIR)/four_state/test-eco1 bench-four-state

# the log of a run named eco1/NAME lies in a folder of that name
$(ECO_DIR)/four_state/test-eco1:
	mkdir -p $@
