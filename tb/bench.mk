DESIGN_FILE ?= design.json
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
BENCH_PERIOD_NS := 8.3167
BENCH_THREADS := 4
SLOT_SIZES := 3 4 5

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
PDK_ROOT ?= /opt/pdk
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# runs as design.json lists them, one word each, with commas for the spaces inside an entry
BENCH_PLUSARGS ?= $(shell python3 -c 'import json; print(" ".join(entry.replace(" ", ",") for entry in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))' 2> /dev/null)

BENCH_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                   +define+FUNCTIONAL -j $(BENCH_THREADS)

.PHONY: cases bench bench-slots

# the derivative's runs at five slots, in their own folder
ifeq ($(DESIGN),hoopoe_cm5)
CASES_FLAGS := --slots 5 --out tests/cases/cm5
else
CASES_FLAGS := --out tests/cases
endif

cases:
	python3 model/cases.py $(CASES_FLAGS)

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS) \
	    > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# a run passes when it exits cleanly and its last line, before the simulator's own closing note, is BENCH PASS
define bench_run
	start=$$(date +%s.%N); \
	$(1) $(2) +period_ns=$(BENCH_PERIOD_NS) +verilator+quiet > $(3) 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(3) | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(3); then \
	    printf '%-24s pass  %6.2f s  %s\n' "$(2)" "$$seconds" "$$(grep '^FIGURE' $(3) | tr '\n' ' ')"; \
	else \
	    printf '%-24s FAIL  %6.2f s  %s\n' "$(2)" "$$seconds" "$$(grep -m 1 'BENCH FAIL' $(3))"; \
	    failed=$$((failed + 1)); \
	fi
endef

bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@test -n "$(BENCH_PLUSARGS)" || { echo "$(DESIGN_FILE) lists no bench runs"; exit 1; }
	@failed=0; \
	for entry in $(BENCH_PLUSARGS); do \
	    plusargs="$${entry//,/ }"; \
	    log=$(BENCH_DIR)/$$(echo "$${entry//+/}" | tr '=,/' '-__').log; \
	    $(call bench_run,$<,$$plusargs,$$log); \
	done; \
	test $$failed -eq 0

# the main bench keeps the default size, so each accepted size gets its own build through the wrapper
$(BENCH_DIR)/slots%/Vhoopoe_cm_slots_tb: $(RTL_FILES) $(BENCH_FILES) tb/hoopoe_cm_slots_tb.sv
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top hoopoe_cm_slots_tb -GNUM_SLOTS=$* -Mdir $(@D) $(RTL_FILES) tb/hoopoe_cm_bench.sv \
	    tb/hoopoe_cm_slots_tb.sv $(BENCH_MODELS) > $(BENCH_DIR)/slots$*.build.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/slots$*.build.log; exit 1; }

bench-slots: $(foreach size,$(SLOT_SIZES),$(BENCH_DIR)/slots$(size)/Vhoopoe_cm_slots_tb)
	@failed=0; \
	for size in $(SLOT_SIZES); do \
	    $(call bench_run,$(BENCH_DIR)/slots$$size/Vhoopoe_cm_slots_tb,+test=slots$$size,$(BENCH_DIR)/slots$$size.log); \
	done; \
	test $$failed -eq 0
