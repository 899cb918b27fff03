CLOCK_DIR := $(CHECK_DIR)/clock
CLOCK_CORNERS := slow fast
CLOCK_SCRIPT := checks/clock_tree.tcl
CLOCK_INPUTS := $(CLOCK_SCRIPT) $(wildcard constraints/*.sdc)
CLOCK_SPEF_slow := slow_1p08V_125C.spef
CLOCK_SPEF_fast := fast_1p32V_m40C.spef

# the sign-off's own extraction, at maximum RC for the slow corner and minimum for the fast one, is taken, because
# the flow's nominal 8_final.spef gives 7 to 13% less insertion delay at either corner; a design of one outline has
# no revision in its sign-off configuration
clock_parasitics = $(BUILD)/signoff/parasitics-$(1)/parasitics

# the design's SRAMs, two for each slot, from its top's NUM_SLOTS (a parameter, or one given to the core it holds)
CLOCK_SRAMS := $(shell sed -n -e 's/^ *parameter NUM_SLOTS *= *\([0-9][0-9]*\).*/\1/p' \
    -e 's/^ *\.NUM_SLOTS(\([0-9][0-9]*\)).*/\1/p' rtl/$(TOP).v | awk 'NR == 1 { print 2 * $$1 }')

# one session per corner: $(1) revision, $(2) corner, $(3) database, $(4) parasitics, $(5) report, and for a
# negative run $(6) another top and $(7) another SRAM count
clock_check = CLOCK_TOP=$(or $(strip $(6)),$(TOP)) CLOCK_SRAMS=$(or $(strip $(7)),$(CLOCK_SRAMS)) CLOCK_REVISION=$(strip $(1)) \
    CLOCK_CORNER=$(strip $(2)) CLOCK_DB=$(strip $(3)) CLOCK_SPEF=$(strip $(4)) CLOCK_SDC=$(LAYOUT_SDC) CLOCK_REPORT=$(strip $(5)) $(PNR_RUN) $(CLOCK_SCRIPT) \
    > $(basename $(strip $(5))).log 2>&1

define clock_revision
$(call clock_parasitics,$(1))/$(CLOCK_SPEF_slow) $(call clock_parasitics,$(1))/$(CLOCK_SPEF_fast) &: \
    $(BUILD)/layout/$(1)/8_final.def
	signoff run $(SIGNOFF_CONFIG) $(if $(filter reduced,$(CHECK_REVISIONS)),-D revision=$(1)) --only parasitics \
	    --out $(BUILD)/signoff/parasitics-$(1)
endef

define clock_corner
$(CLOCK_DIR)/$(1)_$(2).rpt: $(BUILD)/layout/$(1)/8_final.odb $(call clock_parasitics,$(1))/$(CLOCK_SPEF_$(2)) \
    $(CLOCK_INPUTS)
	@mkdir -p $$(@D)
	$$(call clock_check,$(1),$(2),$$<,$$(word 2,$$^),$$@) || { grep -E '^(FAIL|Error)' $$(basename $$@).log; exit 1; }
	@grep '^clock:' $$(basename $$@).log
endef

$(foreach revision,$(CHECK_REVISIONS),$(eval $(call clock_revision,$(revision))))
$(foreach revision,$(CHECK_REVISIONS),$(foreach corner,$(CLOCK_CORNERS),\
    $(eval $(call clock_corner,$(revision),$(corner)))))

CLOCK_REPORTS := $(foreach revision,$(CHECK_REVISIONS),$(foreach corner,$(CLOCK_CORNERS),\
    $(CLOCK_DIR)/$(revision)_$(corner).rpt))

.PHONY: clock-report clock-report-negative
OWN_CHECKS += clock-report

clock-report: $(CLOCK_REPORTS)
	@grep -h '^clock:' $(CLOCK_REPORTS:.rpt=.log)
	@echo "CLOCK REPORT PASS: $(CHECK_REVISIONS) at $(CLOCK_CORNERS)"

# In scratch copies of the base revision, the first SRAM's clock pin is taken off its net, put behind four delay
# cells, and moved to a tree net that reaches it under 0.10 ns before its earliest read register; the first
# register of clk and the first of cmd_clk are put behind two delay cells; and the trunk split buffer with the
# longest leg becomes the smallest buffer. The check must fail on that SRAM in the first three, on the spread of
# each clock in the next two and on the slew in the tree in the last. Run on the intact layout for another top and
# two SRAMs more, it must fail on both.
CLOCK_NEGATIVE := $(CLOCK_DIR)/negative

clock-report-negative: $(BUILD)/layout/base/8_final.odb $(call clock_parasitics,base)/$(CLOCK_SPEF_slow) \
    $(CLOCK_INPUTS) checks/clock_tree_negative.tcl
	@mkdir -p $(CLOCK_NEGATIVE)
	@for fault in open late close spread command slew; do \
	    NEGATIVE_DB=$< NEGATIVE_FAULT=$$fault NEGATIVE_SDC=$(LAYOUT_SDC) NEGATIVE_SPEF=$(word 2,$^) \
	    NEGATIVE_OUTPUT=$(CLOCK_NEGATIVE)/$$fault.odb $(PNR_RUN) checks/clock_tree_negative.tcl \
	        > $(CLOCK_NEGATIVE)/$$fault.odb.log 2>&1 || { tail -20 $(CLOCK_NEGATIVE)/$$fault.odb.log; exit 1; }; \
	    grep '^negative:' $(CLOCK_NEGATIVE)/$$fault.odb.log || true; \
	    if $(call clock_check,negative-$$fault,slow,$(CLOCK_NEGATIVE)/$$fault.odb,$(word 2,$^),\
	        $(CLOCK_NEGATIVE)/$$fault.rpt); then \
	        echo "FAIL: the clock check passed with the fault $$fault"; exit 1; \
	    fi; \
	    grep -E '^(FAIL|clock):' $(CLOCK_NEGATIVE)/$$fault.log; \
	done
	@if $(call clock_check,negative-design,slow,$<,$(word 2,$^),$(CLOCK_NEGATIVE)/design.rpt,other_$(TOP),\
	    $$(($(CLOCK_SRAMS) + 2))); then \
	    echo "FAIL: the clock check passed for another top and SRAM count"; exit 1; \
	fi
	grep -E '^(FAIL|clock):' $(CLOCK_NEGATIVE)/design.log
	sram=$$(sed 's/[][]/\\&/g' $(CLOCK_NEGATIVE)/open.odb.sram); \
	grep -qx "FAIL: $$sram/A_CLK has no arrival" $(CLOCK_NEGATIVE)/open.log && \
	grep -qE "^FAIL: $$sram clock arrives at [0-9.]+ ns, [0-9.]+ ns after its earliest read register$$" \
	    $(CLOCK_NEGATIVE)/late.log && \
	grep -qE "^FAIL: $$sram clock arrives at [0-9.]+ ns, only 0\.0[0-9]+ ns before its earliest read register, under 0\.10 ns$$" \
	    $(CLOCK_NEGATIVE)/close.log && \
	grep -qE "^FAIL: clk spread [0-9.]+ ns at the slow corner, over its bound of 0\.20 ns$$" $(CLOCK_NEGATIVE)/spread.log && \
	grep -qE "^FAIL: cmd_clk spread [0-9.]+ ns at the slow corner, over its bound of 0\.10 ns$$" \
	    $(CLOCK_NEGATIVE)/command.log && \
	grep -qE "^FAIL: clock slew [0-9.]+ ns at \S+ at the slow corner, over its bound of 0\.30 ns$$" $(CLOCK_NEGATIVE)/slew.log && \
	grep -qx "FAIL: the database holds $(TOP), not the design's top other_$(TOP)" $(CLOCK_NEGATIVE)/design.log && \
	grep -qx "FAIL: $(CLOCK_SRAMS) instances of RM_IHPSG13_1P_512x64_c2_bm_bist, not $$(($(CLOCK_SRAMS) + 2))" \
	    $(CLOCK_NEGATIVE)/design.log
	@echo "CLOCK NEGATIVE PASS: the check failed on $$(cat $(CLOCK_NEGATIVE)/open.odb.sram) with its clock open, made late and brought within 0.10 ns of its readers, on the spread of clk and of cmd_clk with $$(cat $(CLOCK_NEGATIVE)/spread.odb.register) and $$(cat $(CLOCK_NEGATIVE)/command.odb.register) behind delay cells, on the slew of a trunk leg from the smallest buffer, and for another top and SRAM count"
