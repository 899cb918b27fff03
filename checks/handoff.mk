HANDOFF_CHECK_DIR := $(CHECK_DIR)/handoff
HANDOFF_TOLERANCE := 0.010
HANDOFF_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# a hand-off folder checked in fresh sessions with the kit alone, as a shell fragment that leaves failed=N: the
# abstract against the routed DEF, the netlist against the layout's own, each view linked and timed under a small
# top, and each mode and corner of the sign-off report timed from the netlist, parasitics and stand-alone
# constraints and compared with the report and the views. $(1) folder, $(2) work folder, $(3) views to link as
# MODE:CORNER, $(4) the layout's netlist
define check_handoff_folder
mkdir -p $(2); \
failed=0; \
tclsh checks/abstract.tcl $(1)/$(TOP).lef $(1)/$(TOP).def > $(2)/abstract.log 2>&1 || failed=$$((failed + 1)); \
grep '^abstract:' $(2)/abstract.log || tail -5 $(2)/abstract.log; \
tclsh checks/handoff_netlist.tcl $(1)/$(TOP).v $(4) $(HANDOFF_CELL_LEF) > $(2)/netlist.log 2>&1 || failed=$$((failed + 1)); \
grep '^handoff netlist:' $(2)/netlist.log || tail -5 $(2)/netlist.log; \
for view in $(3); do \
    HANDOFF_TOP=$(TOP) HANDOFF_DIR=$(1) HANDOFF_MODE=$${view%%:*} HANDOFF_CORNER=$${view##*:} HANDOFF_WORK=$(2) \
        openroad -no_splash -exit checks/handoff_link.tcl > $(2)/link_$${view%%:*}_$${view##*:}.log 2>&1 \
        || failed=$$((failed + 1)); \
    grep '^handoff link:' $(2)/link_$${view%%:*}_$${view##*:}.log || tail -5 $(2)/link_$${view%%:*}_$${view##*:}.log; \
done; \
HANDOFF_TOP=$(TOP) tclsh checks/handoff_slack.tcl $(1) $(2) $(HANDOFF_TOLERANCE) || failed=$$((failed + 1))
endef

HANDOFF_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner)))
HANDOFF_CHECKS := checks/abstract.tcl checks/handoff_netlist.tcl checks/handoff_link.tcl checks/handoff_slack.tcl \
    checks/handoff_timing.tcl checks/annotation.tcl

.PHONY: check-handoff check-handoff-negative

# the revisions are listed in the Makefile after this fragment is read, so they are taken in the recipe
check-handoff:
	@failed=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	    $(MAKE) --no-print-directory check-handoff-$$revision || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "HANDOFF CHECK FAIL: $$failed of $(words $(HANDOFF_REVISIONS)) revisions"; exit 1; }
	@echo "HANDOFF CHECK PASS: $(HANDOFF_REVISIONS)"

# each revision's folder, then a chip-level top routed to its pins
check-handoff-%: $(HANDOFF_CHECKS) FORCE
	@$(MAKE) --no-print-directory $(call handoff_files,$*) $(BUILD)/layout/$*/8_final.v
	@$(call check_handoff_folder,$(HANDOFF_DIR)/$*,$(HANDOFF_CHECK_DIR)/$*,$(HANDOFF_VIEWS),$(BUILD)/layout/$*/8_final.v); \
	$(MAKE) --no-print-directory check-pin-access-$* || failed=$$((failed + 1)); \
	test $$failed -eq 0 || { echo "HANDOFF CHECK FAIL: $*, $$failed checks failed"; exit 1; }
	@echo "HANDOFF CHECK PASS: $*"

# four faulty copies of the base hand-off, each of which must fail for its fault alone: the func constraints at
# the slow corner without the write pointer's crossing bound, the abstract with hit_mark renamed, the func view at
# the slow corner without the setup arc of hit_mark, and the same view with the setup constraint of one command
# input 20 ps larger, which moves that port alone and not the worst slack of the inputs. Each is timed at that mode and corner alone, which the
# copied sign-off report is cut down to. The netlist compare must fail on a copy with one cell changed and one pin
# moved.
NEGATIVE_HANDOFF := $(HANDOFF_CHECK_DIR)/negative
NEGATIVE_FOLDERS := bound pin arc port
NEGATIVE_PORT := cmd_data[3]
NEGATIVE_NETLIST := $(BUILD)/layout/base/8_final.v

check-handoff-negative: $(HANDOFF_CHECKS) checks/handoff_faults.tcl
	@$(MAKE) --no-print-directory $(call handoff_files,base) $(NEGATIVE_NETLIST)
	rm -rf $(NEGATIVE_HANDOFF)
	for fault in $(NEGATIVE_FOLDERS); do \
	    mkdir -p $(NEGATIVE_HANDOFF)/$$fault/folder; \
	    for file in $(HANDOFF_DIR)/base/*; do ln -s $$(realpath $$file) $(NEGATIVE_HANDOFF)/$$fault/folder/; done; \
	    rm $(NEGATIVE_HANDOFF)/$$fault/folder/signoff_report.json; \
	    python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	        report["figures"] = {key: value for key, value in report["figures"].items() if "_func_slow_" in key}; \
	        json.dump(report, open(sys.argv[2], "w"))' \
	        $(HANDOFF_DIR)/base/signoff_report.json $(NEGATIVE_HANDOFF)/$$fault/folder/signoff_report.json || exit 1; \
	done
	rm $(NEGATIVE_HANDOFF)/bound/folder/$(TOP)_func_slow.sdc
	grep -v 'u_fifo.u_write_pointer.gray_count' $(HANDOFF_DIR)/base/$(TOP)_func_slow.sdc \
	    > $(NEGATIVE_HANDOFF)/bound/folder/$(TOP)_func_slow.sdc
	test $$(($$(wc -l < $(HANDOFF_DIR)/base/$(TOP)_func_slow.sdc) - $$(wc -l < $(NEGATIVE_HANDOFF)/bound/folder/$(TOP)_func_slow.sdc))) -eq 2
	rm $(NEGATIVE_HANDOFF)/pin/folder/$(TOP).lef
	sed -E 's/^(  (PIN|END) )hit_mark$$/\1hit_marker/' $(HANDOFF_DIR)/base/$(TOP).lef > $(NEGATIVE_HANDOFF)/pin/folder/$(TOP).lef
	test $$(grep -c '^  \(PIN\|END\) hit_marker$$' $(NEGATIVE_HANDOFF)/pin/folder/$(TOP).lef) -eq 2
	rm $(NEGATIVE_HANDOFF)/arc/folder/$(TOP)_func_slow.lib
	tclsh checks/handoff_faults.tcl arc $(HANDOFF_DIR)/base/$(TOP)_func_slow.lib $(NEGATIVE_HANDOFF)/arc/folder/$(TOP)_func_slow.lib
	rm $(NEGATIVE_HANDOFF)/port/folder/$(TOP)_func_slow.lib
	tclsh checks/handoff_faults.tcl shift $(HANDOFF_DIR)/base/$(TOP)_func_slow.lib \
	    $(NEGATIVE_HANDOFF)/port/folder/$(TOP)_func_slow.lib '$(NEGATIVE_PORT)'
	mkdir -p $(NEGATIVE_HANDOFF)/netlist
	tclsh checks/handoff_faults.tcl netlist $(HANDOFF_DIR)/base/$(TOP).v $(NEGATIVE_HANDOFF)/netlist/$(TOP).v
	@$(call check_handoff_folder,$(NEGATIVE_HANDOFF)/bound/folder,$(NEGATIVE_HANDOFF)/bound,func:slow,$(NEGATIVE_NETLIST)); \
	test $$failed -eq 1 || { echo "FAIL: the missing bound gave $$failed failed checks, 1 expected"; exit 1; }
	grep -q '^handoff timing: FAIL cmd_clk to clk at u_config.u_fifo.u_write_pointer_sync.stage1.* has no bound$$' \
	    $(NEGATIVE_HANDOFF)/bound/timing_func_slow_1p08V_125C.log
	grep -q '^handoff timing: FAIL cmd_clk to clk at u_config.u_fifo.u_write_pointer_sync.stage1.* is held to a hold check$$' \
	    $(NEGATIVE_HANDOFF)/bound/timing_func_slow_1p08V_125C.log
	@{ $(call check_handoff_folder,$(NEGATIVE_HANDOFF)/pin/folder,$(NEGATIVE_HANDOFF)/pin,func:slow,$(NEGATIVE_NETLIST)); } \
	    > $(NEGATIVE_HANDOFF)/pin/check.log 2>&1; \
	cat $(NEGATIVE_HANDOFF)/pin/check.log; \
	test $$failed -eq 3 || { echo "FAIL: the renamed pin gave $$failed failed checks, 3 expected"; exit 1; }
	grep -qx 'abstract: FAIL pin hit_mark of the layout is not in the abstract' $(NEGATIVE_HANDOFF)/pin/abstract.log
	grep -qx 'abstract: FAIL pin hit_marker of the abstract is not in the layout' $(NEGATIVE_HANDOFF)/pin/abstract.log
	grep -qx 'handoff link: FAIL pin hit_marker of the abstract is not in the hoopoe_cm_func_slow view' \
	    $(NEGATIVE_HANDOFF)/pin/link_func_slow.log
	grep -qx 'handoff link: FAIL pin hit_mark of the hoopoe_cm_func_slow view is not in the abstract' \
	    $(NEGATIVE_HANDOFF)/pin/link_func_slow.log
	grep -qx 'handoff link: FAIL pin u_block/hit_marker is not connected' $(NEGATIVE_HANDOFF)/pin/link_func_slow.log
	grep -qx 'handoff views: FAIL func slow_1p08V_125C has no port slacks through the view, see the link log' \
	    $(NEGATIVE_HANDOFF)/pin/check.log
	test $$(grep -c 'FAIL' $(NEGATIVE_HANDOFF)/pin/check.log) -eq 6
	@{ $(call check_handoff_folder,$(NEGATIVE_HANDOFF)/arc/folder,$(NEGATIVE_HANDOFF)/arc,func:slow,$(NEGATIVE_NETLIST)); } \
	    > $(NEGATIVE_HANDOFF)/arc/check.log 2>&1; \
	cat $(NEGATIVE_HANDOFF)/arc/check.log; \
	test $$failed -eq 1 || { echo "FAIL: the missing arc gave $$failed failed checks, 1 expected"; exit 1; }
	grep -qxE 'handoff views: FAIL func slow_1p08V_125C hit_mark setup: [0-9.]+ ns from the netlist, none through the view' \
	    $(NEGATIVE_HANDOFF)/arc/check.log
	grep -qE '^handoff views: func  slow_1p08V_125C .*: FAIL$$' $(NEGATIVE_HANDOFF)/arc/check.log
	test $$(grep -c 'FAIL' $(NEGATIVE_HANDOFF)/arc/check.log) -eq 2
	@{ $(call check_handoff_folder,$(NEGATIVE_HANDOFF)/port/folder,$(NEGATIVE_HANDOFF)/port,func:slow,$(NEGATIVE_NETLIST)); } \
	    > $(NEGATIVE_HANDOFF)/port/check.log 2>&1; \
	cat $(NEGATIVE_HANDOFF)/port/check.log; \
	test $$failed -eq 1 || { echo "FAIL: the shifted port gave $$failed failed checks, 1 expected"; exit 1; }
	grep -qxF 'handoff views: FAIL func slow_1p08V_125C $(NEGATIVE_PORT) setup' \
	    <(grep -oE '^handoff views: FAIL func slow_1p08V_125C \S+ setup' $(NEGATIVE_HANDOFF)/port/check.log)
	grep -qE '^handoff views: FAIL func slow_1p08V_125C \S+ setup [0-9.]+ ns through the view, [0-9.]+ ns from the netlist, (1[0-9]|2[0-9])\.[0-9]+ ps apart$$' \
	    $(NEGATIVE_HANDOFF)/port/check.log
	grep -qE '^handoff views: func  slow_1p08V_125C .*: FAIL$$' $(NEGATIVE_HANDOFF)/port/check.log
	test $$(grep -c 'FAIL' $(NEGATIVE_HANDOFF)/port/check.log) -eq 2
	if tclsh checks/handoff_netlist.tcl $(NEGATIVE_HANDOFF)/netlist/$(TOP).v $(NEGATIVE_NETLIST) $(HANDOFF_CELL_LEF) \
	    > $(NEGATIVE_HANDOFF)/netlist/netlist.log 2>&1; then echo "FAIL: the changed netlist passed"; exit 1; fi
	cat $(NEGATIVE_HANDOFF)/netlist/netlist.log
	grep -qxE "handoff netlist: FAIL instance \S+ is sg13g2_nor2_1 in the hand-off's netlist and sg13g2_nand2_1 in the layout's" \
	    $(NEGATIVE_HANDOFF)/netlist/netlist.log
	grep -qxE "handoff netlist: FAIL connection \S+ A is \S+ in the hand-off's netlist and \S+ in the layout's" \
	    $(NEGATIVE_HANDOFF)/netlist/netlist.log
	test $$(grep -c 'FAIL' $(NEGATIVE_HANDOFF)/netlist/netlist.log) -eq 2
	@echo "HANDOFF NEGATIVE PASS: the timing check failed without the write pointer's bound, the abstract and link checks on a renamed pin, the view timing without an arc and with one port's constraint moved, and the netlist compare on a changed cell and a moved pin"
