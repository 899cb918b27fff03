SPARES_DIR := $(CHECK_DIR)/spares
SPARES_SCRIPT := checks/spares.tcl

# $(1) layout DEF, $(2) list to write; the log sits beside the list
spares_check = SPARES_DEF=$(strip $(1)) SPARES_LIST=$(strip $(2)) openroad -no_splash -exit $(SPARES_SCRIPT) \
    > $(basename $(strip $(2))).log 2>&1 && grep -qx 'SPARES PASS' $(basename $(strip $(2))).log

$(SPARES_DIR)/%.txt: $(BUILD)/layout/%/8_final.def $(SPARES_SCRIPT)
	@mkdir -p $(@D)
	$(call spares_check,$<,$@) || { grep -E '^(FAIL|Error|SPARES)' $(basename $@).log; rm -f $@; exit 1; }
	@grep '^spares:' $(basename $@).log

.PHONY: spares-report spares-report-negative spares-tables
OWN_CHECKS += spares-report

spares-report: $(foreach revision,$(CHECK_REVISIONS),$(SPARES_DIR)/$(revision).txt)
	@echo "SPARES REPORT PASS: $(CHECK_REVISIONS)"

# in scratch copies of the routed base revision, one spare drives an input of the logic, another has an input
# left open, and the SRAM groups are taken out; the check must fail on each, naming that spare or the share
SPARES_NEGATIVE := $(SPARES_DIR)/negative
SPARES_NEGATIVE_connected := spare_output_nand2_0
SPARES_NEGATIVE_untied := spare_output_inv1_0

spares-report-negative: $(BUILD)/layout/base/8_final.def $(SPARES_SCRIPT) checks/spares_negative.tcl
	@mkdir -p $(SPARES_NEGATIVE)
	@for fault in connected untied removed; do \
	    spare=$(SPARES_NEGATIVE_untied); \
	    if [ $$fault = connected ]; then spare=$(SPARES_NEGATIVE_connected); fi; \
	    NEGATIVE_DEF=$< NEGATIVE_SPARE=$$spare NEGATIVE_FAULT=$$fault NEGATIVE_OUTPUT=$(SPARES_NEGATIVE)/$$fault.def \
	        openroad -no_splash -exit checks/spares_negative.tcl > $(SPARES_NEGATIVE)/$$fault.def.log 2>&1 \
	        && test -s $(SPARES_NEGATIVE)/$$fault.def || { tail -20 $(SPARES_NEGATIVE)/$$fault.def.log; exit 1; }; \
	    if $(call spares_check,$(SPARES_NEGATIVE)/$$fault.def,$(SPARES_NEGATIVE)/$$fault.txt); then \
	        echo "FAIL: the spare check passed with $$spare $$fault"; exit 1; \
	    fi; \
	    grep -E '^(FAIL|SPARES)' $(SPARES_NEGATIVE)/$$fault.log; \
	done
	grep -qxF 'FAIL: $(SPARES_NEGATIVE_connected)/Y is connected to $(SPARES_NEGATIVE_connected)_eco' \
	    $(SPARES_NEGATIVE)/connected.log
	grep -qxF 'FAIL: $(SPARES_NEGATIVE_untied)/A is not tied low' $(SPARES_NEGATIVE)/untied.log
	grep -qx 'SPARES FAIL: 1 faults' $(SPARES_NEGATIVE)/connected.log
	grep -qx 'SPARES FAIL: 1 faults' $(SPARES_NEGATIVE)/untied.log
	grep -qE '^FAIL: spares are 0\.[0-8][0-9]% of [0-9]+ placed cells, outside 0\.90 to 1\.10%$$' $(SPARES_NEGATIVE)/removed.log
	grep -qx 'SPARES FAIL: 1 faults' $(SPARES_NEGATIVE)/removed.log
	@echo "SPARES NEGATIVE PASS: the check failed on $(SPARES_NEGATIVE_connected) connected," \
	    "on $(SPARES_NEGATIVE_untied) untied and without the SRAM groups' spares"

# group tables of the integration notes, from the spare list of each routed revision; RUN names the layout run, as
# in make spares-tables RUN=spares-1 (doc/spares_base.rst and doc/spares_reduced.rst, or doc/spares_cm5.rst)
spares-tables: $(foreach revision,$(CHECK_REVISIONS),$(SPARES_DIR)/$(revision).txt) checks/spares_table.tcl
	test -n "$(RUN)" || { echo "name the layout run: make spares-tables RUN=N"; exit 1; }
	$(foreach revision,$(CHECK_REVISIONS),tclsh checks/spares_table.tcl $(SPARES_DIR)/$(revision).txt \
	    doc/spares_$(call table_name,$(revision)).rst '$(call table_subject,$(revision))' $(RUN) &&) true
