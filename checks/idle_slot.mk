IDLE_SLOT_DIR := $(CHECK_DIR)/idle_slot
IDLE_SLOT_SBY := $(IDLE_SLOT_DIR)/idle_slot.sby
IDLE_SLOT_SECONDS := 1800
IDLE_SLOT_SOURCES := $(IDLE_SLOT_SBY) checks/idle_slot/idle_slot_code.sv checks/survivors/cells.v \
                     checks/survivors/formal_steps.v $(RTL_FILES)

# the derivative's top only wraps hoopoe_cm, so its proof takes hoopoe_cm at the derivative's slot count
$(IDLE_SLOT_SBY): checks/idle_slot/idle_slot.sby
	$(formal_script)

.PHONY: prove-idle-slot prove-idle-slot-negative

OWN_CHECKS += prove-idle-slot

# one task: $(1) task, $(2) the status it must end with
define idle_slot_task
rm -rf $(IDLE_SLOT_DIR)/$(1); \
timeout $(IDLE_SLOT_SECONDS) sby -d $(IDLE_SLOT_DIR)/$(1) $(IDLE_SLOT_SBY) $(1) > $(IDLE_SLOT_DIR)/$(1).log 2>&1; \
status=$$(cat $(IDLE_SLOT_DIR)/$(1)/status 2>/dev/null | cut -d ' ' -f 1); \
echo "$(1): $${status:-no status} after $$(grep -o 'Elapsed clock time.*' $(IDLE_SLOT_DIR)/$(1).log | tail -n 1)"; \
test "$$status" = "$(2)"
endef

# an idle or withheld slot reads code 0, and both sequences after a fired road are reachable
prove-idle-slot: $(IDLE_SLOT_SOURCES)
	@mkdir -p $(IDLE_SLOT_DIR)
	@$(call idle_slot_task,prove,PASS)
	@$(call idle_slot_task,reach,PASS)
	@echo "IDLE SLOT PROOF PASS: prove reach"

# the pivot bits held with the window must give a ghost road
$(IDLE_SLOT_DIR)/slot_pipeline_held.v: rtl/slot_pipeline.v
	@mkdir -p $(@D)
	sed -e '/pivot0_q <= 1.b0;/,/pivot1_q <= pivot1;/s/end else if (address_beat\[1\]) begin/end else if (address_beat[1] \& valid) begin/' \
	    $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

prove-idle-slot-negative: $(IDLE_SLOT_DIR)/slot_pipeline_held.v $(IDLE_SLOT_SOURCES)
	@mkdir -p $(IDLE_SLOT_DIR)
	@$(call idle_slot_task,held,FAIL)
	@echo "IDLE SLOT NEGATIVE PASS: the held pivot bits failed the proof"
