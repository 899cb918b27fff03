POWER_DIR := $(BUILD)/power
POWER_SCRIPT := checks/power_breakdown.py

.PHONY: power-report power-report-negative

# tables of one sign-off run's workload power, as in make power-report POWER_RUN=build/signoff/hoopoe_cm-base
power-report: $(POWER_SCRIPT)
	@test -n "$(POWER_RUN)" || { echo "name the sign-off run: make power-report POWER_RUN=FOLDER"; exit 1; }
	python3 $(POWER_SCRIPT) $(POWER_RUN) --out $(POWER_DIR)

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
	@if python3 $(POWER_SCRIPT) $(POWER_NEGATIVE)/truncated --out $(POWER_NEGATIVE)/truncated.out \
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
	@if python3 $(POWER_SCRIPT) $(POWER_NEGATIVE)/no_key --out $(POWER_NEGATIVE)/no_key.out \
	        > $(POWER_NEGATIVE)/no_key.log 2>&1; then \
	    echo "FAIL: the breakdown passed a report without clock_power_mw"; exit 1; \
	fi
	cat $(POWER_NEGATIVE)/no_key.log
	grep -qE '^POWER BREAKDOWN FAIL: .*/report.json: missing key clock_power_mw$$' $(POWER_NEGATIVE)/no_key.log
	@echo "POWER NEGATIVE PASS: the breakdown failed on a truncated instances.tsv and on a missing report key"
