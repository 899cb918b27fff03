SYNTH_TOOL := gatesyn
EQ_TOOL := eqcheck

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/func.sdc
SYNTH_INPUTS = tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl $(RTL_FILES) $(SLOW_LIBS)

.PHONY: synth synth-slots eq eq-synth

synth: $(SYNTH_NETLIST)

# synthesis into a folder, at the RTL's own NUM_SLOTS (default) or at another
define run_synthesis
	rm -rf $(1)/stages $(1)/$(TOP).v
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(TOP) $(2) $(SYNTH_SDC) $(RTL_FILES) > $(1)/synth.log 2>&1 \
	    || { tail -30 $(1)/synth.log; exit 1; }
	! grep -E '^(ERROR|Warning: \[SDC-)' $(1)/synth.log
	awk -f tools/synth_summary.awk $(1)/synth.log > $(1)/summary.txt
	cat $(1)/summary.txt
endef

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call run_synthesis,$(SYNTH_DIR),default)

# trial sizes of NUM_SLOTS, for the cell count only
SLOT_TRIALS := 3 4 5

synth-slots: $(foreach n,$(SLOT_TRIALS),$(BUILD)/synth_slots/$(n)/$(TOP).v)

$(BUILD)/synth_slots/%/$(TOP).v: $(BUILD)/synth_slots/%/inputs.sha256
	$(call run_synthesis,$(@D),$*)

SYNTH_STAMPS := $(SYNTH_DIR)/inputs.sha256 $(foreach n,$(SLOT_TRIALS),$(BUILD)/synth_slots/$(n)/inputs.sha256)

# equivalence of a netlist with the RTL, without the scan outputs and with scan_en held low
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 || { tail -30 $(1)/reference.log; exit 1; }
	python3 tools/eq/remove_ports.py scan_out < $(2) > $(1)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	cp $(word 1,$(SLOW_LIBS)) $(1)/in/stdcell.lib
	cp $(word 2,$(SLOW_LIBS)) $(1)/in/sram.lib
	sed "s/^\(verilog_design[12]_top:\) .*/\1 '$(TOP)'/" tools/eq/job.yaml > $(1)/job.yaml
	cd -P $(1) && $(EQ_TOOL) --config job.yaml > check.log 2>&1 || { tail -30 check.log; exit 1; }
	tail -1 $(1)/check.log
endef

EQ_DIR := $(BUILD)/eq

eq: $(EQ_DIR)/pass

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256 $(SYNTH_NETLIST)
	test -n "$(PLACED_NETLIST)"
	$(call run_equivalence,$(EQ_DIR)/run,$(PLACED_NETLIST))
	touch $@

# private, or the netlist's own stamp would take these inputs too and synthesis would run again for every check
$(EQ_DIR)/inputs.sha256: private SYNTH_INPUTS += $(PLACED_NETLIST) tools/eq/job.yaml tools/eq/remove_ports.py

eq-synth: $(BUILD)/eq_synth/pass

$(BUILD)/eq_synth/pass: $(BUILD)/eq_synth/inputs.sha256 $(SYNTH_NETLIST)
	$(call run_equivalence,$(BUILD)/eq_synth/run,$(SYNTH_NETLIST))
	touch $@

$(BUILD)/eq_synth/inputs.sha256: private SYNTH_INPUTS += $(SYNTH_NETLIST) tools/eq/job.yaml tools/eq/remove_ports.py

$(SYNTH_STAMPS) $(EQ_DIR)/inputs.sha256 $(BUILD)/eq_synth/inputs.sha256: %/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(notdir $*) $(shell $(SYNTH_TOOL) --version))
