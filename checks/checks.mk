CHECK_DIR := $(BUILD)/checks
CHECK_REVISIONS := $(REVISIONS)
CHECK_SECONDS := 120

PDK_ROOT ?= /opt/pdk
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELLS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_SRAM := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
CHECK_MODELS := $(CHECK_CELLS) $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_SRAM) \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SCAN_BENCH := checks/scan_shift/scan_shift_tb.v
RESET_BENCH := checks/reset_x/reset_x_tb.v
CHECK_TOP_DEFINE := +define+CHECK_TOP=$(TOP)

# a pattern of instance names in the netlists, which the derivative's core instance prefixes
CORE_PATTERN := $(if $(CORE),$(CORE)\.)

# slots per projection: hoopoe_cm's default, or the value that a wrapping top sets
CHECK_SLOTS := $(shell sed -n 's/^.*NUM_SLOTS *[=()] *\([0-9][0-9]*\).*/\1/p' rtl/$(TOP).v | head -n 1)

# a proof script of checks/ for this design: hoopoe_cm at the design's slot count, with the design's build folder
define formal_script
@mkdir -p $(@D)
@test -n '$(CHECK_SLOTS)' || { echo "FAIL: rtl/$(TOP).v gives no slot count"; exit 1; }
sed -e 's/read_slang /read_slang -D CHECK_SLOTS=$(CHECK_SLOTS) /' -e 's| build/checks/| $(CHECK_DIR)/|' $< > $@
test $$(grep -c 'read_slang -D CHECK_SLOTS=$(CHECK_SLOTS) ' $@) -eq $$(grep -c 'read_slang ' $<)
endef

# the routed netlist of a revision, named after the layout's last stage
ROUTED_STAGE = $(basename $(notdir $(firstword $(filter %.def,$(FINAL_TARGETS)))))
checked_netlist = $(BUILD)/layout/$(1)/$(ROUTED_STAGE).v

# one simulation, as a shell fragment that leaves passed=1 or passed=0: $(1) top, $(2) sources, $(3) work folder,
# $(4) plusargs, $(5) log. A run passes when the simulator exits cleanly within the time limit, the bench printed
# its PASS line and no FAIL line.
define simulate
test -n '$(call check_sim,top,sources,$(strip $(3)))' || { echo "FAIL: no simulator is set for the checks"; exit 1; }; \
mkdir -p $(strip $(3)); \
status=0; \
timeout $(CHECK_SECONDS) $(call check_sim,$(1),$(2),$(strip $(3))) $(4) > $(strip $(5)) 2>&1 || status=$$?; \
grep -E '^(scan|reset):' $(strip $(5)) | head -n 20; \
passed=0; \
if [ $$status -eq 0 ] && grep -qE '^(SCAN|RESET) PASS$$' $(strip $(5)) \
        && ! grep -qE '^(SCAN|RESET) FAIL' $(strip $(5)); then \
    passed=1; \
fi; \
verdict=$$(grep -m 1 -E '^(SCAN|RESET) (PASS|FAIL)' $(strip $(5)) || echo "no verdict, exit status $$status"); \
echo "$$verdict, log $(strip $(5))"
endef

# chains of a netlist: $(1) netlist, $(2) folder for the table, the bench's plusargs and the shift order
define trace_chains
timeout $(CHECK_SECONDS) python3 checks/scan_shift/chains.py $(1) --cells $(CHECK_CELLS) $(CHECK_SRAM) \
    --table $(2)/chains.txt --plusargs $(2)/plusargs.txt --order $(2)/order.txt
endef

.PHONY: check-scan check-reset check-scan-negative check-reset-negative check-reset-rtl \
    $(foreach revision,$(CHECK_REVISIONS),check-scan-$(revision) check-reset-$(revision))

OWN_CHECKS += check-scan check-reset

# scan shift through every chain of each routed revision
check-scan: $(foreach revision,$(CHECK_REVISIONS),check-scan-$(revision))
	@echo "SCAN CHECK PASS: $(CHECK_REVISIONS)"

$(foreach revision,$(CHECK_REVISIONS),check-scan-$(revision)): check-scan-%: $(call checked_netlist,%) \
    checks/scan_shift/chains.py $(SCAN_BENCH)
	@mkdir -p $(CHECK_DIR)/scan/$*
	$(call trace_chains,$<,$(CHECK_DIR)/scan/$*)
	@$(call simulate,scan_shift_tb,$(CHECK_TOP_DEFINE) $(SCAN_BENCH) $< $(CHECK_MODELS),$(CHECK_DIR)/scan/$*,\
	    $$(cat $(CHECK_DIR)/scan/$*/plusargs.txt),$(CHECK_DIR)/scan/$*/shift.log); \
	test $$passed -eq 1

# four-state reset of the RTL and of each routed revision
check-reset: check-reset-rtl $(foreach revision,$(CHECK_REVISIONS),check-reset-$(revision))
	@echo "RESET CHECK PASS: rtl $(CHECK_REVISIONS)"

check-reset-rtl: $(RTL_FILES) $(RESET_BENCH)
	@test -n "$(RTL_FILES)" || { echo "FAIL: no RTL files are listed"; exit 1; }
	@$(call simulate,reset_x_tb,$(CHECK_TOP_DEFINE) $(RESET_BENCH) $(RTL_FILES) $(CHECK_MODELS),$(CHECK_DIR)/reset/rtl,,\
	    $(CHECK_DIR)/reset/rtl/reset.log); \
	test $$passed -eq 1

$(foreach revision,$(CHECK_REVISIONS),check-reset-$(revision)): check-reset-%: $(call checked_netlist,%) \
    $(RESET_BENCH)
	@$(call simulate,reset_x_tb,$(CHECK_TOP_DEFINE) $(RESET_BENCH) $< $(CHECK_MODELS),$(CHECK_DIR)/reset/$*,,\
	    $(CHECK_DIR)/reset/$*/reset.log); \
	test $$passed -eq 1

# a negative run passes only when its check fails for the fault that was put in
NEGATIVE_DIR := $(CHECK_DIR)/negative
NEGATIVE_NETLIST := $(call checked_netlist,base)
NEGATIVE_CHAIN := 3
NEGATIVE_POSITION := 400
NEGATIVE_SCAN := $(NEGATIVE_DIR)/scan

# one chain cut at one flop, whose scan input is tied low: the trace must find the chain broken there, and the
# shift with the lengths of the intact netlist must see that chain alone fail
check-scan-negative: $(NEGATIVE_NETLIST) checks/scan_shift/chains.py checks/scan_shift/rewire.py $(SCAN_BENCH)
	@mkdir -p $(NEGATIVE_SCAN)/intact $(NEGATIVE_SCAN)/cut
	$(call trace_chains,$<,$(NEGATIVE_SCAN)/intact) > $(NEGATIVE_SCAN)/intact/trace.log
	flop=$$(awk '$$1 == $(NEGATIVE_CHAIN) && $$2 == $(NEGATIVE_POSITION) { print $$3 }' \
	    $(NEGATIVE_SCAN)/intact/order.txt); \
	test -n "$$flop" && python3 checks/scan_shift/rewire.py $< $(NEGATIVE_SCAN)/cut.v --instance "$$flop" \
	    --pin SCD --net "1'b0"
	@if $(call trace_chains,$(NEGATIVE_SCAN)/cut.v,$(NEGATIVE_SCAN)/cut) > $(NEGATIVE_SCAN)/cut/trace.log; then \
	    echo "FAIL: the trace passed a cut chain"; exit 1; \
	fi
	grep -E '^scan trace: chain $(NEGATIVE_CHAIN): 0 scan loads after .* \($(NEGATIVE_POSITION) flops\)$$' \
	    $(NEGATIVE_SCAN)/cut/trace.log
	@$(call simulate,scan_shift_tb,$(CHECK_TOP_DEFINE) $(SCAN_BENCH) $(NEGATIVE_SCAN)/cut.v $(CHECK_MODELS),\
	    $(NEGATIVE_SCAN)/cut,\
	    $$(cat $(NEGATIVE_SCAN)/intact/plusargs.txt),$(NEGATIVE_SCAN)/cut/shift.log); \
	test $$passed -eq 0 || { echo "FAIL: the shift passed a cut chain"; exit 1; }
	grep -qE '^scan: chain $(NEGATIVE_CHAIN) length [0-9]+, [0-9]+ bits compared, [1-9][0-9]* mismatches$$' \
	    $(NEGATIVE_SCAN)/cut/shift.log
	grep -qx 'SCAN FAIL: 1 of 8 chains' $(NEGATIVE_SCAN)/cut/shift.log
	@echo "SCAN NEGATIVE PASS: trace and shift failed on chain $(NEGATIVE_CHAIN) cut at flop $(NEGATIVE_POSITION)"

# trig_data loses its reset, in a copy of the RTL and in a copy of the base netlist, where its bit 0 gets its
# reset pin tied high
NEGATIVE_RESET := $(NEGATIVE_DIR)/reset

check-reset-negative: $(RTL_FILES) $(RESET_BENCH) $(NEGATIVE_NETLIST) checks/scan_shift/rewire.py
	@mkdir -p $(NEGATIVE_RESET)
	sed '/^ *trig_data <= 32.d0;$$/d' rtl/output_formatter.v > $(NEGATIVE_RESET)/output_formatter.v
	! cmp -s rtl/output_formatter.v $(NEGATIVE_RESET)/output_formatter.v
	python3 checks/scan_shift/rewire.py $(NEGATIVE_NETLIST) $(NEGATIVE_RESET)/netlist.v \
	    --instance-like '$(CORE_PATTERN)u_output\.trig_data\[0\]\S*' --pin RESET_B --net "1'b1"
	@$(call simulate,reset_x_tb,$(CHECK_TOP_DEFINE) $(RESET_BENCH) $(filter-out rtl/output_formatter.v,$(RTL_FILES)) \
	    $(NEGATIVE_RESET)/output_formatter.v $(CHECK_MODELS),$(NEGATIVE_RESET)/rtl,,$(NEGATIVE_RESET)/rtl/reset.log); \
	test $$passed -eq 0 || { echo "FAIL: the reset check passed the RTL without the reset of trig_data"; exit 1; }
	@$(call simulate,reset_x_tb,$(CHECK_TOP_DEFINE) $(RESET_BENCH) $(NEGATIVE_RESET)/netlist.v $(CHECK_MODELS),\
	    $(NEGATIVE_RESET)/netlist,,$(NEGATIVE_RESET)/netlist/reset.log); \
	test $$passed -eq 0 || { echo "FAIL: the reset check passed the netlist without the reset of trig_data"; exit 1; }
	grep -qE '^reset: [0-9]+ cycles checked after reset acted, [1-9][0-9]* with unknown outputs' \
	    $(NEGATIVE_RESET)/rtl/reset.log
	grep -qE '^reset: [0-9]+ cycles checked after reset acted, [1-9][0-9]* with unknown outputs' \
	    $(NEGATIVE_RESET)/netlist/reset.log
	@echo "RESET NEGATIVE PASS: the check failed on the RTL and on the netlist without the reset of trig_data"

# further checks, one fragment each
-include $(filter-out checks/checks.mk,$(wildcard checks/*.mk))
