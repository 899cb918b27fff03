# overflow of each revision's first global route, from the congestion report that the global route stage keeps of
# it, against the targets of release 1.4 (V for the north-running layers, H for the east-running ones), which the
# derivative holds too
OVERFLOW_DIR := $(CHECK_DIR)/overflow
OVERFLOW_LIMIT_hoopoe_cm_base := 8
OVERFLOW_LIMIT_hoopoe_cm_reduced := 11
OVERFLOW_LIMIT_hoopoe_cm5_base := 8
overflow_limit = $(OVERFLOW_LIMIT_$(TOP)_$(1))

$(BUILD)/layout/%/reports/congestion_first.rpt: $(BUILD)/layout/%/5_global_route.odb
	@test -f $@

$(OVERFLOW_DIR)/%.txt: $(BUILD)/layout/%/reports/congestion_first.rpt checks/overflow.py
	@mkdir -p $(@D)
	python3 checks/overflow.py $< --name $* --limit $(call overflow_limit,$*) > $(basename $@).log 2>&1 \
	    || { cat $(basename $@).log; exit 1; }
	@cp $(basename $@).log $@
	@cat $@

.PHONY: check-overflow check-overflow-negative
OWN_CHECKS += check-overflow

check-overflow: $(foreach revision,$(CHECK_REVISIONS),$(OVERFLOW_DIR)/$(revision).txt)
	@echo "OVERFLOW PASS: $(CHECK_REVISIONS)"

# copies of the base revision's report: one edge's overflow raised past the limit, and a block cut short; the check
# must fail on each
check-overflow-negative: $(BUILD)/layout/base/reports/congestion_first.rpt checks/overflow.py
	@mkdir -p $(OVERFLOW_DIR)/negative
	awk '/congestion:/ && !done { sub(/congestion:[0-9]+/, "congestion:$(call overflow_limit,base)9"); done = 1 } \
	    { print }' $< > $(OVERFLOW_DIR)/negative/raised.rpt
	awk 'NR == 3 { next } { print }' $< > $(OVERFLOW_DIR)/negative/cut.rpt
	@for fault in raised cut; do \
	    if python3 checks/overflow.py $(OVERFLOW_DIR)/negative/$$fault.rpt --name negative-$$fault \
	        --limit $(call overflow_limit,base) > $(OVERFLOW_DIR)/negative/$$fault.log 2>&1; then \
	        echo "FAIL: the overflow check passed the $$fault report"; exit 1; \
	    fi; \
	    grep '^OVERFLOW FAIL' $(OVERFLOW_DIR)/negative/$$fault.log; \
	done
	grep -qE '^OVERFLOW FAIL: negative-raised: [0-9]+ tracks over the limit of $(call overflow_limit,base)$$' \
	    $(OVERFLOW_DIR)/negative/raised.log
	grep -qE '^OVERFLOW FAIL: negative-cut: .*:[0-9]+: unparsed line$$' $(OVERFLOW_DIR)/negative/cut.log
	@echo "OVERFLOW NEGATIVE PASS: the check failed on a raised edge and a cut report"
