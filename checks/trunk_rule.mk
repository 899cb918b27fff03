TRUNK_DIR := $(CHECK_DIR)/trunk
TRUNK_SCRIPT := checks/trunk_rule.tcl
TRUNK_RULE := clock_trunk
TRUNK_PIN_ZONE := 4.0

# $(1) revision, $(2) database, $(3) report, and for a negative run $(4) another top; the log sits beside the
# report
trunk_check = TRUNK_TOP=$(or $(strip $(4)),$(TOP)) TRUNK_REVISION=$(strip $(1)) TRUNK_DB=$(strip $(2)) \
    TRUNK_RULE=$(TRUNK_RULE) TRUNK_PIN_ZONE=$(TRUNK_PIN_ZONE) TRUNK_REPORT=$(strip $(3)) $(PNR_RUN) $(TRUNK_SCRIPT) \
    > $(basename $(strip $(3))).log 2>&1

$(TRUNK_DIR)/%.rpt: $(BUILD)/layout/%/8_final.odb $(TRUNK_SCRIPT)
	@mkdir -p $(@D)
	$(call trunk_check,$*,$<,$@) || { grep -E '^(FAIL|Error)' $(basename $@).log; exit 1; }
	@grep '^trunk:' $(basename $@).log

TRUNK_REPORTS := $(foreach revision,$(CHECK_REVISIONS),$(TRUNK_DIR)/$(revision).rpt)

.PHONY: check-trunk-rule check-trunk-rule-negative
OWN_CHECKS += check-trunk-rule

check-trunk-rule: $(TRUNK_REPORTS)
	@grep -h '^trunk:' $(TRUNK_REPORTS:.rpt=.log)
	@echo "TRUNK RULE PASS: $(CHECK_REVISIONS)"

# Scratch copies of the base revision: the longest trunk wire narrowed to the layer's own width, a wire of a new
# net 0.1 um inside the rule's spacing beside it, and the rule taken off every net. The check must fail on each,
# with the line that the copy's script expects, on a database that does not exist and on the intact layout taken
# for another top.
TRUNK_NEGATIVE := $(TRUNK_DIR)/negative

check-trunk-rule-negative: $(BUILD)/layout/base/8_final.odb $(TRUNK_SCRIPT) checks/trunk_rule_negative.tcl
	@mkdir -p $(TRUNK_NEGATIVE)
	@for fault in narrow close unassigned; do \
	    NEGATIVE_DB=$< NEGATIVE_FAULT=$$fault NEGATIVE_RULE=$(TRUNK_RULE) NEGATIVE_OUTPUT=$(TRUNK_NEGATIVE)/$$fault.odb \
	        $(PNR_RUN) checks/trunk_rule_negative.tcl > $(TRUNK_NEGATIVE)/$$fault.odb.log 2>&1 \
	        || { tail -20 $(TRUNK_NEGATIVE)/$$fault.odb.log; exit 1; }; \
	    grep '^negative:' $(TRUNK_NEGATIVE)/$$fault.odb.log; \
	    if $(call trunk_check,negative-$$fault,$(TRUNK_NEGATIVE)/$$fault.odb,$(TRUNK_NEGATIVE)/$$fault.rpt); then \
	        echo "FAIL: the trunk check passed with the fault $$fault"; exit 1; \
	    fi; \
	    grep -E '^(FAIL|trunk):' $(TRUNK_NEGATIVE)/$$fault.log; \
	    grep -qF "FAIL: $$(cat $(TRUNK_NEGATIVE)/$$fault.odb.expected)" $(TRUNK_NEGATIVE)/$$fault.log \
	        || { echo "FAIL: the trunk check did not name the fault $$fault"; exit 1; }; \
	done
	@rm -f $(TRUNK_NEGATIVE)/missing.odb
	@if $(call trunk_check,negative-missing,$(TRUNK_NEGATIVE)/missing.odb,$(TRUNK_NEGATIVE)/missing.rpt); then \
	    echo "FAIL: the trunk check passed without a database"; exit 1; \
	fi
	grep -qxF 'FAIL: no database $(TRUNK_NEGATIVE)/missing.odb' $(TRUNK_NEGATIVE)/missing.log
	@if $(call trunk_check,negative-design,$<,$(TRUNK_NEGATIVE)/design.rpt,other_$(TOP)); then \
	    echo "FAIL: the trunk check passed for another top"; exit 1; \
	fi
	grep -qxF "FAIL: the database holds $(TOP), not the design's top other_$(TOP)" $(TRUNK_NEGATIVE)/design.log
	@echo "TRUNK RULE NEGATIVE PASS: the check failed on a narrowed trunk wire, a wire too close to it, a trunk" \
	    "without its rule, a missing database and another top"
