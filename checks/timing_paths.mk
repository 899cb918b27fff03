TIMING_PATHS_DIR := $(CHECK_DIR)/timing_paths
TIMING_CORNERS := slow fast

.PHONY: timing-paths $(foreach revision,$(CHECK_REVISIONS),timing-paths-$(revision))

# worst paths of each routed revision, one session per corner, and their excerpts
timing-paths: $(foreach revision,$(CHECK_REVISIONS),timing-paths-$(revision))

$(foreach revision,$(CHECK_REVISIONS),timing-paths-$(revision)): timing-paths-%: $(BUILD)/layout/%/8_final.odb \
    checks/timing_paths.tcl checks/timing_paths.py
	@rm -rf $(TIMING_PATHS_DIR)/$*
	@for corner in $(TIMING_CORNERS); do \
	    folder=$(TIMING_PATHS_DIR)/$*/$$corner; \
	    mkdir -p $$folder; \
	    LAYOUT_REVISION=$* LAYOUT_BUILD=$(BUILD)/layout/$* LAYOUT_NETLIST=$(call layout_netlist,$*) \
	    LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	    LAYOUT_HOOKS=$(PNR_HOOKS) TIMING_CORNER=$$corner TIMING_DIR=$$folder \
	        $(PNR_RUN) checks/timing_paths.tcl > $$folder/session.log 2>&1 \
	        || { tail -20 $$folder/session.log; echo "FAIL: timing session $* $$corner"; exit 1; }; \
	    grep '^timing:' $$folder/session.log || { echo "FAIL: no timing in session $* $$corner"; exit 1; }; \
	done
	python3 checks/timing_paths.py $(TIMING_PATHS_DIR)/$* --revision $*
