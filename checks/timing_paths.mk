TIMING_PATHS_DIR := $(CHECK_DIR)/timing_paths
TIMING_CORNERS := slow fast

.PHONY: timing-paths $(foreach revision,$(CHECK_REVISIONS),timing-paths-$(revision)) timing-record timing-paths-negative

# worst paths of each routed revision, one session per corner, and their excerpts
timing-paths: $(foreach revision,$(CHECK_REVISIONS),timing-paths-$(revision))

$(foreach revision,$(CHECK_REVISIONS),timing-paths-$(revision)): timing-paths-%: $(BUILD)/layout/%/8_final.odb \
    checks/timing_paths.tcl checks/timing_paths.py checks/annotation.tcl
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
	python3 checks/timing_paths.py $(TIMING_PATHS_DIR)/$* --revision $* --top $(TOP)

# record of a run from the sign-off's path reports and the sessions above, such as
# make timing-record TIMING_RUN=8 TIMING_LAYOUTS="base=base-8 reduced=reduced-8"
TIMING_RUN ?=
TIMING_LAYOUTS ?=
TIMING_SIGNOFF_DIRS ?= $(foreach revision,$(CHECK_REVISIONS),$(revision)=$(subst %,$(revision),$(SIGNOFF_RUN)))

timing-record: checks/timing_record.py checks/timing_paths.py
	@test -n "$(TIMING_RUN)" -a -n "$(TIMING_LAYOUTS)" || { echo "FAIL: set TIMING_RUN and TIMING_LAYOUTS"; exit 1; }
	python3 checks/timing_record.py --run $(TIMING_RUN) --layouts $(TIMING_LAYOUTS) --paths $(TIMING_PATHS_DIR) \
	    $(foreach entry,$(TIMING_SIGNOFF_DIRS),--signoff $(entry)) --out runs/timing-$(TIMING_RUN).rst

# negative runs: a session on the base layout with half of its parasitics must stop, and the record must refuse
# a sign-off report with a line that it cannot read
TIMING_NEGATIVE_DIR := $(TIMING_PATHS_DIR)/negative

timing-paths-negative: timing-paths-base checks/timing_record.py
	@rm -rf $(TIMING_NEGATIVE_DIR) && mkdir -p $(TIMING_NEGATIVE_DIR)/layout
	ln -s $(abspath $(BUILD)/layout/base/8_final.odb) $(TIMING_NEGATIVE_DIR)/layout/8_final.odb
	nets=$$(grep -c '^\*D_NET' $(BUILD)/layout/base/8_final.spef); \
	awk -v keep=$$((nets / 2)) '/^\*D_NET/ { count++ } count <= keep' $(BUILD)/layout/base/8_final.spef \
	    > $(TIMING_NEGATIVE_DIR)/layout/8_final.spef
	@if LAYOUT_REVISION=base LAYOUT_BUILD=$(TIMING_NEGATIVE_DIR)/layout LAYOUT_NETLIST=$(SYNTH_NETLIST) \
	    LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	    TIMING_CORNER=slow TIMING_DIR=$(TIMING_NEGATIVE_DIR)/slow \
	        $(PNR_RUN) checks/timing_paths.tcl > $(TIMING_NEGATIVE_DIR)/session.log 2>&1; then \
	    echo "FAIL: the session ran on half of the parasitics"; exit 1; \
	fi
	grep 'parasitics missing' $(TIMING_NEGATIVE_DIR)/session.log
	grep '^Found' $(TIMING_NEGATIVE_DIR)/slow/annotation.rpt
	@signoff_dir=$(word 2,$(subst =, ,$(firstword $(TIMING_SIGNOFF_DIRS)))); \
	test -d $$signoff_dir/timing || { echo "FAIL: no sign-off reports in $$signoff_dir"; exit 1; }; \
	mkdir -p $(TIMING_NEGATIVE_DIR)/signoff && cp -r $$signoff_dir/timing $(TIMING_NEGATIVE_DIR)/signoff/; \
	report=$$(ls $(TIMING_NEGATIVE_DIR)/signoff/timing/func/slow_*/hold.rpt); \
	sed -i '0,/library hold time/s/library hold time/library hold time (derated)/' $$report; \
	if python3 checks/timing_record.py --run negative --layouts base=base --paths $(TIMING_PATHS_DIR) \
	    --signoff base=$(TIMING_NEGATIVE_DIR)/signoff --out $(TIMING_NEGATIVE_DIR)/record.rst \
	    > $(TIMING_NEGATIVE_DIR)/record.log; then \
	    echo "FAIL: the record read an altered report"; exit 1; \
	fi; \
	grep "unread line '.*library hold time (derated)'" $(TIMING_NEGATIVE_DIR)/record.log
	@echo "TIMING NEGATIVE PASS: the session stopped on missing parasitics and the record on an unread line"
