POWER_DIR := $(BUILD)/power
POWER_SCRIPT := checks/power_breakdown.py

.PHONY: power-report power-report-negative power-probe power-probe-negative

# names in the netlists of a top that wraps hoopoe_cm, which the tables give from inside the core
POWER_CORE := $(if $(CORE),--core $(CORE))

# tables of one sign-off run's workload power, as in make power-report POWER_RUN=build/signoff/hoopoe_cm-base
power-report: $(POWER_SCRIPT)
	@test -n "$(POWER_RUN)" || { echo "name the sign-off run: make power-report POWER_RUN=FOLDER"; exit 1; }
	python3 $(POWER_SCRIPT) $(POWER_RUN) --out $(POWER_DIR) $(POWER_CORE)

# scratch copies of a run, one with instances.tsv cut off inside a line and one whose report.json lacks the clock
# figure; the script must fail on each with its own message
POWER_NEGATIVE := $(POWER_DIR)/negative
POWER_NEGATIVE_KEPT := 100000
POWER_NEGATIVE_CUT := 100001

define power_scratch
rm -rf $(1); mkdir -p $(1)/power; \
for entry in report.json activity layout parasitics; do ln -s $(abspath $(POWER_RUN))/$$entry $(1)/$$entry; done; \
for entry in $$(ls $(POWER_RUN)/power); do ln -s $(abspath $(POWER_RUN))/power/$$entry $(1)/power/$$entry; done
endef

power-report-negative: $(POWER_SCRIPT)
	@test -n "$(POWER_RUN)" || { echo "name the sign-off run: make power-report-negative POWER_RUN=FOLDER"; exit 1; }
	@$(call power_scratch,$(POWER_NEGATIVE)/truncated)
	rm $(POWER_NEGATIVE)/truncated/power/instances.tsv
	head -n $(POWER_NEGATIVE_KEPT) $(POWER_RUN)/power/instances.tsv > $(POWER_NEGATIVE)/truncated/power/instances.tsv
	sed -n '$(POWER_NEGATIVE_CUT)p' $(POWER_RUN)/power/instances.tsv | cut -f 1-3 \
	    | tr -d '\n' >> $(POWER_NEGATIVE)/truncated/power/instances.tsv
	@if python3 $(POWER_SCRIPT) $(POWER_NEGATIVE)/truncated --out $(POWER_NEGATIVE)/truncated.out $(POWER_CORE) \
	        > $(POWER_NEGATIVE)/truncated.log 2>&1; then \
	    echo "FAIL: the breakdown passed a truncated instances.tsv"; exit 1; \
	fi
	cat $(POWER_NEGATIVE)/truncated.log
	grep -qE '^POWER BREAKDOWN FAIL: .*/instances.tsv:$(POWER_NEGATIVE_CUT): unparsed line' \
	    $(POWER_NEGATIVE)/truncated.log
	@$(call power_scratch,$(POWER_NEGATIVE)/no_key)
	rm $(POWER_NEGATIVE)/no_key/report.json
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["clock_power_mw"]; \
	    json.dump(report, open(sys.argv[2], "w"))' $(POWER_RUN)/report.json $(POWER_NEGATIVE)/no_key/report.json
	@if python3 $(POWER_SCRIPT) $(POWER_NEGATIVE)/no_key --out $(POWER_NEGATIVE)/no_key.out $(POWER_CORE) \
	        > $(POWER_NEGATIVE)/no_key.log 2>&1; then \
	    echo "FAIL: the breakdown passed a report without clock_power_mw"; exit 1; \
	fi
	cat $(POWER_NEGATIVE)/no_key.log
	grep -qE '^POWER BREAKDOWN FAIL: .*/report.json: missing key clock_power_mw$$' $(POWER_NEGATIVE)/no_key.log
	@echo "POWER NEGATIVE PASS: the breakdown failed on a truncated instances.tsv and on a missing report key"

# SRAM reads per slot and threshold on the workload, from a probe bound into every slot pipeline of the RTL
PROBE_DIR := $(POWER_DIR)/probe
PROBE_SOURCE := checks/power_probe.sv
PROBE_TEST := workload
PROBE_SRAM_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

$(PROBE_DIR)/obj/V$(BENCH_TOP): $(RTL_FILES) $(BENCH_FILES) $(PROBE_SOURCE)
	@mkdir -p $(PROBE_DIR)
	$(BENCH_VERILATOR) --top $(BENCH_TOP) -Mdir $(@D) $(RTL_FILES) $(BENCH_FILES) $(PROBE_SOURCE) $(BENCH_MODELS) \
	    > $(PROBE_DIR)/build.log 2>&1 || { tail -n 30 $(PROBE_DIR)/build.log; exit 1; }

power-probe: $(PROBE_DIR)/obj/V$(BENCH_TOP) checks/power_probe.py $(POWER_SCRIPT)
	rm -f $(PROBE_DIR)/$(PROBE_TEST).counts
	@failed=0; \
	$(call bench_run,$<,+test=$(PROBE_TEST) +power_probe=$(PROBE_DIR)/$(PROBE_TEST).counts,$(PROBE_DIR)/$(PROBE_TEST).log); \
	test $$failed -eq 0
	python3 checks/power_probe.py $(PROBE_DIR)/$(PROBE_TEST).counts --liberty $(PROBE_SRAM_LIBERTY) \
	    --period-ns $(BENCH_PERIOD_NS) --out $(PROBE_DIR)/$(PROBE_TEST).rst $(POWER_CORE)

# the tabulation must fail on counts that hold no crossing and no read, and on a file without the probe's lines
power-probe-negative: checks/power_probe.py
	@mkdir -p $(PROBE_DIR)
	test -s $(PROBE_DIR)/$(PROBE_TEST).counts || { echo "run make power-probe first"; exit 1; }
	sed -E 's/ (crossings|reads) [0-9]+/ \1 0/' $(PROBE_DIR)/$(PROBE_TEST).counts > $(PROBE_DIR)/zero.counts
	grep -v '^power probe:' $(PROBE_DIR)/$(PROBE_TEST).counts > $(PROBE_DIR)/empty.counts || true
	@for case in zero empty; do \
	    if python3 checks/power_probe.py $(PROBE_DIR)/$$case.counts --liberty $(PROBE_SRAM_LIBERTY) \
	            --period-ns $(BENCH_PERIOD_NS) --out $(PROBE_DIR)/$$case.rst > $(PROBE_DIR)/$$case.out 2>&1; then \
	        echo "FAIL: the probe table passed $$case.counts"; exit 1; \
	    fi; \
	    cat $(PROBE_DIR)/$$case.out; \
	done
	grep -qE '^POWER PROBE FAIL: .*zero.counts: the probe counted no crossing$$' $(PROBE_DIR)/zero.out
	grep -qE '^POWER PROBE FAIL: .*empty.counts: the probe printed nothing$$' $(PROBE_DIR)/empty.out
	@echo "POWER PROBE NEGATIVE PASS: the table failed on counts of zero and on a file without counts"
