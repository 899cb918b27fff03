# every signal pin of a routed revision identical in layer, shape and place to release 1.3's revision of the same
# outline; checks/pins holds those pins, written by checks/release_pins.tcl from release 1.3's routed DEFs (commit
# 3bce1b2, whose pins equal release 1.2's)
RELEASE_PINS_LABEL := release-1.3
RELEASE_PINS_REVISIONS := base reduced

.PHONY: check-release-pins check-release-pins-negative

# release 1.3 was hoopoe_cm's alone, so the derivative has no pins to hold to it
ifeq ($(TOP),hoopoe_cm)
OWN_CHECKS += check-release-pins
endif

check-release-pins: $(foreach revision,$(RELEASE_PINS_REVISIONS),$(BUILD)/layout/$(revision)/8_final.def)
	for revision in $(RELEASE_PINS_REVISIONS); do \
	    tclsh checks/release_pins.tcl check $(BUILD)/layout/$$revision/8_final.def \
	        checks/pins/$(RELEASE_PINS_LABEL)_$$revision.txt || exit 1; \
	done

# a copy of the base DEF with clk moved by one track must fail
check-release-pins-negative: $(BUILD)/layout/base/8_final.def checks/release_pins.tcl
	@mkdir -p $(CHECK_DIR)/release_pins
	awk '/^PINS /{pins=1} pins && /^ *- clk \+ NET/{moved=1} moved && /PLACED|FIXED/{sub(/\( [0-9]+ /, "( 1513350 "); moved=0} {print}' \
	    $< > $(CHECK_DIR)/release_pins/moved.def
	if tclsh checks/release_pins.tcl check $(CHECK_DIR)/release_pins/moved.def \
	    checks/pins/$(RELEASE_PINS_LABEL)_base.txt; then \
	    echo "FAIL: the pin check passed a moved clk pin"; exit 1; \
	fi
	@echo "release pins negative: the moved clk pin failed the check, as it must"
