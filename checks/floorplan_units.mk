STAGE ?= 3_place
UNITS_DIR := $(CHECK_DIR)/floorplan_units
UNITS_SLOTS := $(CHECK_SLOTS)
UNITS_TABLE = $(UNITS_DIR)/$(REVISION)_$(STAGE).txt
UNITS_PREFIX := $(if $(CORE),$(CORE).)

# one run of the measurement: $(1) database, $(2) slot count, $(3) table, $(4) log
units_run = UNITS_DB=$(1) UNITS_SLOTS=$(2) UNITS_CORE=$(CORE) UNITS_TABLE=$(3) $(PNR_RUN) checks/floorplan_units.tcl \
    > $(4) 2>&1

.PHONY: floorplan-units floorplan-units-negative

# cell area of each unit by floorplan region, and the longest net at each SRAM, for one revision and stage
floorplan-units: $(BUILD)/layout/$(REVISION)/$(STAGE).odb checks/floorplan_units.tcl
	@mkdir -p $(UNITS_DIR)
	@rm -f $(UNITS_TABLE)
	@$(call units_run,$<,$(UNITS_SLOTS),$(UNITS_TABLE),$(UNITS_TABLE:.txt=.log)) \
	    || { grep -E '^FAIL|Error' $(UNITS_TABLE:.txt=.log); echo "FAIL: see $(UNITS_TABLE:.txt=.log)"; exit 1; }
	@cat $(UNITS_TABLE)

# a copy of the database without the SRAM of phi slot 1 and with a framer register renamed out of its unit, and
# the intact database measured for one slot more than the RTL has: each run must fail for its fault
UNITS_NEGATIVE := $(UNITS_DIR)/negative

floorplan-units-negative: $(BUILD)/layout/$(REVISION)/$(STAGE).odb checks/floorplan_units.tcl
	@mkdir -p $(UNITS_NEGATIVE)
	printf '%s\n' 'read_db $<' 'set block [ord::get_db_block]' \
	    'odb::dbInst_destroy [$$block findInst {$(UNITS_PREFIX)phi_slot\[1\].u_slot.u_sram.u_macro}]' \
	    'set flop [$$block findInst {$(UNITS_PREFIX)u_framer.hit_q\[5\]$$_DFF_P_}]' \
	    '$$flop rename stray_register' 'write_db $(UNITS_NEGATIVE)/broken.odb' > $(UNITS_NEGATIVE)/break.tcl
	$(PNR_RUN) $(UNITS_NEGATIVE)/break.tcl > $(UNITS_NEGATIVE)/break.log 2>&1
	@if $(call units_run,$(UNITS_NEGATIVE)/broken.odb,$(UNITS_SLOTS),$(UNITS_NEGATIVE)/broken.txt,\
	    $(UNITS_NEGATIVE)/broken.log); then echo "FAIL: the broken database passed"; exit 1; fi
	grep -x 'FAIL: SRAM phi_slot\[1\].u_slot.u_sram.u_macro is missing' $(UNITS_NEGATIVE)/broken.log
	grep -E '^FAIL: cell stray_register \(\S+\) has a clock pin and no unit in its name$$' \
	    $(UNITS_NEGATIVE)/broken.log
	@if $(call units_run,$<,$$(($(UNITS_SLOTS) + 1)),$(UNITS_NEGATIVE)/extra.txt,$(UNITS_NEGATIVE)/extra.log); then \
	    echo "FAIL: a slot more than the layout has passed"; exit 1; fi
	grep -x 'FAIL: unit eta_slot\[$(UNITS_SLOTS)\].u_slot matches no cell' $(UNITS_NEGATIVE)/extra.log
	@echo "UNITS NEGATIVE PASS: a missing SRAM, a register without a unit and a unit without cells each failed"
