SURVIVOR_DIR := $(CHECK_DIR)/survivors
SURVIVOR_SBY := $(SURVIVOR_DIR)/survivors.sby
REPORT_SBY := $(SURVIVOR_DIR)/overflow_report.sby
SURVIVOR_SECONDS := 1800
SURVIVOR_SOURCES := $(SURVIVOR_SBY) $(REPORT_SBY) checks/survivors/cells.v checks/survivors/formal_steps.v \
                    checks/survivors/window_loads_apart.sv checks/survivors/window_gate_pair.sv \
                    checks/survivors/ready_reset_pair.sv checks/survivors/finder_ready_pair.sv \
                    checks/survivors/overflow_report_pair.sv checks/survivors/window_enable_pair.sv $(RTL_FILES)

# the proofs take hoopoe_cm at the design's slot count, as the derivative's top only wraps it
$(SURVIVOR_DIR)/%.sby: checks/survivors/%.sby
	$(formal_script)

.PHONY: prove-survivors prove-survivors-negative

OWN_CHECKS += prove-survivors

# one proof task: $(1) task, $(2) the status it must end with, $(3) its script if not the mutants' own
define prove_task
rm -rf $(SURVIVOR_DIR)/$(1); \
timeout $(SURVIVOR_SECONDS) sby -d $(SURVIVOR_DIR)/$(1) $(or $(3),$(SURVIVOR_SBY)) $(1) > $(SURVIVOR_DIR)/$(1).log 2>&1; \
status=$$(cat $(SURVIVOR_DIR)/$(1)/status 2>/dev/null | cut -d ' ' -f 1); \
echo "$(1): $${status:-no status} after $$(grep -o 'Elapsed clock time.*' $(SURVIVOR_DIR)/$(1).log | tail -n 1)"; \
test "$$status" = "$(2)"
endef

# the mutants as the sign-off's mutant check lists them: the clock at pin CLK of the window gate of phi slot 1's
# crossbar inverted, and the eta allocator's ready without its reset (written in the pair bench)
$(SURVIVOR_DIR)/window_crossbar_mutant.v: rtl/window_crossbar.v
	@mkdir -p $(@D)
	sed -e 's/^module window_crossbar (/module window_crossbar_mutant (/' \
	    -e '/u_window_gate (/,/);/s/\.clk(clk),/.clk(~clk),/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

# a visible change of the same gate for the negative run: it loads the window with the previous offset
$(SURVIVOR_DIR)/window_crossbar_visible.v: rtl/window_crossbar.v
	@mkdir -p $(@D)
	sed -e 's/^module window_crossbar (/module window_crossbar_mutant (/' \
	    -e '/u_window_gate (/,/);/s/\.enable(offset_ready & valid),/.enable(start \& valid),/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

# the window gate of eta slot 0's crossbar enabled by valid alone, so that the window loads in every cycle of a
# valid slot
$(SURVIVOR_DIR)/window_crossbar_enable.v: rtl/window_crossbar.v
	@mkdir -p $(@D)
	sed -e 's/^module window_crossbar (/module window_crossbar_mutant (/' \
	    -e '/u_window_gate (/,/);/s/\.enable(offset_ready & valid),/.enable(1'"'"'b1 \& valid),/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2

# the eta finder's stage1_ready without its reset, loaded from start at every edge
$(SURVIVOR_DIR)/cluster_finder_mutant.v: rtl/cluster_finder.v
	@mkdir -p $(@D)
	sed -e 's/^module cluster_finder #(/module cluster_finder_mutant #(/' -e '/stage1_ready <= 1.b0;/d' \
	    -e '/stage1_ready <= start;/d' -e '/^    reg  stage1_ready;$$/a\
	\
	    always @(posedge clk) begin\
	        stage1_ready <= start;\
	    end' $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 8

# a visible change of the same register for the negative run: it holds its value through a main reset
$(SURVIVOR_DIR)/cluster_finder_visible.v: rtl/cluster_finder.v
	@mkdir -p $(@D)
	sed -e 's/^module cluster_finder #(/module cluster_finder_mutant #(/' -e '/stage1_ready <= 1.b0;/d' $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 3

# the overflow report (RUN bit 1) is also proved reset to 1 and without its reset, since no bench run can show its
# reset value: a RUN write follows every main reset before a word is issued. Its negative run loads the report only
# by writes that set bit 1.
prove-survivors: $(SURVIVOR_DIR)/window_crossbar_mutant.v $(SURVIVOR_DIR)/cluster_finder_mutant.v \
    $(SURVIVOR_DIR)/window_crossbar_enable.v $(SURVIVOR_SOURCES)
	@mkdir -p $(SURVIVOR_DIR)
	@$(call prove_task,window_control,PASS)
	@$(call prove_task,window_gate,PASS)
	@$(call prove_task,ready_reset,PASS)
	@$(call prove_task,finder_reset,PASS)
	@$(call prove_task,window_enable,PASS)
	@$(call prove_task,overflow_reset,PASS,$(REPORT_SBY))
	@$(call prove_task,overflow_no_reset,PASS,$(REPORT_SBY))
	@echo "SURVIVOR PROOFS PASS: window_control window_gate ready_reset finder_reset window_enable overflow_reset overflow_no_reset"

# the same proofs with a visible change in place of each survivor must end with a counterexample
prove-survivors-negative: $(SURVIVOR_DIR)/window_crossbar_visible.v $(SURVIVOR_DIR)/cluster_finder_visible.v \
    $(SURVIVOR_SOURCES)
	@mkdir -p $(SURVIVOR_DIR)
	@$(call prove_task,window_gate_visible,FAIL)
	@$(call prove_task,ready_reset_visible,FAIL)
	@$(call prove_task,finder_reset_visible,FAIL)
	@$(call prove_task,window_enable_visible,FAIL)
	@$(call prove_task,overflow_reset_visible,FAIL,$(REPORT_SBY))
	@echo "SURVIVOR NEGATIVE PASS: the five visible changes failed their proofs"
