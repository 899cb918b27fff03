GRID_DIR := $(CHECK_DIR)/grid
GRID_NETS := VDD VSS
GRID_SCRIPT := checks/grid_current.py
GRID_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(SRAM).lef

# the sign-off run and the routed DEF of each revision, with % for the revision
GRID_SIGNOFF ?= $(SIGNOFF_RUN)
GRID_DEF ?= $(BUILD)/layout/%/8_final.def
grid_signoff = $(subst %,$(1),$(GRID_SIGNOFF))
grid_def = $(subst %,$(1),$(GRID_DEF))

# $(1) current file, $(2) DEF, $(3) net, $(4) revision, $(5) report; the log sits beside the report
grid_check = python3 $(GRID_SCRIPT) --current $(strip $(1)) --def $(strip $(2)) --net $(strip $(3)) \
    --name $(strip $(4)) --lef $(GRID_LEFS) --report $(strip $(5)) > $(basename $(strip $(5))).log 2>&1

%.current.csv:
	@echo "GRID CURRENT FAIL: missing $@: run the whole sign-off of that revision (make signoff-run)," \
	    "or name another run by GRID_SIGNOFF"; exit 1

define grid_current_rule
$(GRID_DIR)/$(1)_$(2).rpt: $(call grid_signoff,$(1))/ir/$(2).current.csv $(call grid_def,$(1)) $(GRID_SCRIPT)
	@mkdir -p $$(@D)
	$$(call grid_check,$$<,$$(word 2,$$^),$(2),$(1),$$@) \
	    || { grep -E '^(over|GRID CURRENT FAIL)' $$(basename $$@).log; exit 1; }
	@grep '^grid current:' $$(basename $$@).log
endef
$(foreach revision,$(CHECK_REVISIONS),$(foreach net,$(GRID_NETS),$(eval $(call grid_current_rule,$(revision),$(net)))))

.PHONY: grid-current grid-current-negative ir-worst
SIGNOFF_CHECKS += grid-current

# every grid segment and via of both rails against the technology LEF's DC current density
grid-current: $(foreach revision,$(CHECK_REVISIONS),$(foreach net,$(GRID_NETS),$(GRID_DIR)/$(revision)_$(net).rpt))
	@echo "GRID CURRENT PASS: $(CHECK_REVISIONS), $(GRID_NETS)"

# scratch copies of the base revision's VSS currents and DEF: the Metal1 segment with the most current raised
# tenfold, moved onto the VDD rail above it, or cut short, and the rail under it narrowed to 0.04 um; the check must
# fail on each
GRID_NEGATIVE := $(GRID_DIR)/negative
GRID_NEGATIVE_CURRENT := $(call grid_signoff,base)/ir/VSS.current.csv
GRID_NEGATIVE_DEF := $(call grid_def,base)

grid-current-negative: $(GRID_NEGATIVE_CURRENT) $(GRID_NEGATIVE_DEF) $(GRID_SCRIPT)
	@mkdir -p $(GRID_NEGATIVE)
	line=$$(awk -F, 'NR > 1 && $$1 == "Metal1" && $$4 == "Metal1" { amperes = $$7 < 0 ? -$$7 : $$7; \
	    if (amperes > most) { most = amperes; line = NR } } END { print line }' $(GRID_NEGATIVE_CURRENT)); \
	test -n "$$line" || exit 1; \
	awk -F, -v OFS=, -v line=$$line 'NR == line { $$7 = $$7 * 10 } { print }' $(GRID_NEGATIVE_CURRENT) \
	    > $(GRID_NEGATIVE)/raised.current.csv; \
	awk -F, -v OFS=, -v line=$$line 'NR == line { $$3 += 3.78; $$6 += 3.78 } { print }' $(GRID_NEGATIVE_CURRENT) \
	    > $(GRID_NEGATIVE)/moved.current.csv; \
	awk -v line=$$line 'NR == line { sub(/,[^,]*$$/, "") } { print }' $(GRID_NEGATIVE_CURRENT) \
	    > $(GRID_NEGATIVE)/cut.current.csv; \
	rail=$$(awk -F, -v line=$$line 'NR == line { printf "%d", $$3 * 1000 + 0.5 }' $(GRID_NEGATIVE_CURRENT)); \
	sed -E "/^SPECIALNETS/,/^END SPECIALNETS/ \
	    s/(NEW|\+ ROUTED) Metal1 440 (\+ SHAPE FOLLOWPIN \( [0-9]+ $$rail \))/\1 Metal1 40 \2/" \
	    $(GRID_NEGATIVE_DEF) > $(GRID_NEGATIVE)/narrowed.def
	! cmp -s $(GRID_NEGATIVE_DEF) $(GRID_NEGATIVE)/narrowed.def
	@for fault in raised:$(GRID_NEGATIVE_DEF) moved:$(GRID_NEGATIVE_DEF) cut:$(GRID_NEGATIVE_DEF) \
	        narrowed:$(GRID_NEGATIVE)/narrowed.def; do \
	    name=$${fault%%:*}; current=$(GRID_NEGATIVE)/$$name.current.csv; \
	    if [ $$name = narrowed ]; then current=$(GRID_NEGATIVE_CURRENT); fi; \
	    if $(call grid_check,$$current,$${fault#*:},VSS,negative-$$name,$(GRID_NEGATIVE)/$$name.rpt); then \
	        echo "FAIL: the grid current check passed the $$name case"; exit 1; \
	    fi; \
	    grep -m 1 '^over' $(GRID_NEGATIVE)/$$name.log; grep '^GRID CURRENT FAIL' $(GRID_NEGATIVE)/$$name.log; \
	done
	grep -qE '^over: Metal1 \(grid\) at ratio 1\.[0-9]+: Metal1,' $(GRID_NEGATIVE)/raised.log
	grep -qE '^GRID CURRENT FAIL: 1 of [0-9]+ segments of VSS over the limit$$' $(GRID_NEGATIVE)/raised.log
	grep -qE '^over: Metal1 \(grid\) at ratio [0-9.]+: Metal1,' $(GRID_NEGATIVE)/narrowed.log
	grep -qE '^GRID CURRENT FAIL: [1-9][0-9]* of [0-9]+ segments of VSS over the limit$$' $(GRID_NEGATIVE)/narrowed.log
	grep -qE '^GRID CURRENT FAIL: .*/moved.current.csv:[0-9]+: segment on Metal1 matches no shape of VSS' \
	    $(GRID_NEGATIVE)/moved.log
	grep -qE '^GRID CURRENT FAIL: .*/cut.current.csv:[0-9]+: unparsed line' $(GRID_NEGATIVE)/cut.log
	@echo "GRID CURRENT NEGATIVE PASS: the check failed on a raised current, a segment off the grid, a cut line" \
	    "and a narrowed rail"

# the worst drop of each rail, by span of rail between its feeds, with the power drawn on the span
IR_WORST_COUNT := 5

ir-worst: checks/ir_worst.py
	@mkdir -p $(GRID_DIR)
	@for revision in $(CHECK_REVISIONS); do for net in $(GRID_NETS); do \
	    echo "== $$revision $$net"; \
	    python3 checks/ir_worst.py $(call grid_signoff,$$revision) --net $$net --count $(IR_WORST_COUNT) \
	        | tee $(GRID_DIR)/ir_$${revision}_$$net.txt || exit 1; \
	done; done

# ir-worst on a scratch copy of the base revision's sign-off files with one line of the instance powers cut short,
# and the strip table on the placed database, which holds no global routes: each must fail
IR_NEGATIVE := $(GRID_DIR)/negative/ir
.PHONY: ir-worst-negative

ir-worst-negative: checks/ir_worst.py
	@rm -rf $(IR_NEGATIVE) && mkdir -p $(IR_NEGATIVE)/ir $(IR_NEGATIVE)/power
	cp $(call grid_signoff,base)/ir/VSS.log $(call grid_signoff,base)/ir/VSS.voltage.csv \
	    $(call grid_signoff,base)/ir/VSS.current.csv $(IR_NEGATIVE)/ir/
	awk 'NR == 100 { sub(/\t[^\t]*$$/, "") } { print }' $(call grid_signoff,base)/power/instances.tsv \
	    > $(IR_NEGATIVE)/power/instances.tsv
	@if python3 checks/ir_worst.py $(IR_NEGATIVE) --net VSS --count 1 > $(IR_NEGATIVE)/cut.log 2>&1; then \
	    echo "FAIL: ir-worst passed a cut line"; exit 1; \
	fi
	grep -E '^IR WORST FAIL: .*instances\.tsv:100: unparsed line' $(IR_NEGATIVE)/cut.log
	@echo "IR WORST NEGATIVE PASS: the report failed on a cut line of the instance powers"
