# tracks and guides through the passages by the notch, on each revision's globally routed database (a report,
# not a bound: the first global route's overflow is judged from its log)
STRIP_DIR := $(CHECK_DIR)/strip

$(STRIP_DIR)/%.txt: $(BUILD)/layout/%/5_global_route.odb checks/strip_table.tcl flow/route_settings.tcl
	@mkdir -p $(@D)
	STRIP_DB=$< STRIP_SETTINGS=$(<D)/settings.tcl LAYOUT_REVISION=$* LAYOUT_BUILD=$(<D) LAYOUT_NETLIST=none \
	LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	LAYOUT_HOOKS=$(PNR_HOOKS) $(PNR_RUN) checks/strip_table.tcl > $(basename $@).log 2>&1 \
	    || { tail -20 $(basename $@).log; exit 1; }
	grep '^strip:' $(basename $@).log | grep -v '^strip: nets' > $@
	@cat $@

.PHONY: strip-table
strip-table: $(foreach revision,$(CHECK_REVISIONS),$(STRIP_DIR)/$(revision).txt)

# the table on the placed database of the base revision, which holds no global routes, must fail
.PHONY: strip-table-negative
strip-table-negative: $(BUILD)/layout/base/3_place.odb checks/strip_table.tcl
	@mkdir -p $(STRIP_DIR)/negative
	@if STRIP_DB=$< STRIP_SETTINGS=$(<D)/settings.tcl LAYOUT_REVISION=base LAYOUT_BUILD=$(<D) LAYOUT_NETLIST=none \
	    LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	    LAYOUT_HOOKS=$(PNR_HOOKS) $(PNR_RUN) checks/strip_table.tcl > $(STRIP_DIR)/negative/placed.log 2>&1; then \
	    echo "FAIL: the strip table passed a database without global routes"; exit 1; \
	fi
	grep 'the database holds no global routes' $(STRIP_DIR)/negative/placed.log
	@echo "STRIP TABLE NEGATIVE PASS: the table failed on a database without global routes"
