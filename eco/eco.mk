# ECO 1, the overflow report: the patched copy of the RTL, model, bench and cases under build/eco, and its
# synthesis. The frozen design's files stay as they are.
ECO_DIR := $(BUILD)/eco
ECO_DESIGN := eco/design.json
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_RTL_PATCH := eco/rtl.patch

# copies a tree into the ECO folder and applies its patch there
define eco_copy
	rm -rf $(ECO_DIR)/$(1).new && mkdir -p $(ECO_DIR)/$(1).new
	cp -r $(1)/. $(ECO_DIR)/$(1).new/
	patch -d $(ECO_DIR)/$(1).new -p2 --no-backup-if-mismatch -s < $(2)
	rm -rf $(ECO_DIR)/$(1) && mv $(ECO_DIR)/$(1).new $(ECO_DIR)/$(1)
endef

.PHONY: eco-rtl eco-synth

eco-rtl: $(ECO_RTL_FILES)

$(ECO_RTL_FILES) &: $(wildcard rtl/*.v) $(ECO_RTL_PATCH)
	$(call eco_copy,rtl,$(ECO_RTL_PATCH))
	@test -z "$$(find $(ECO_DIR)/rtl -name '*.orig' -o -name '*.rej')"

# the patched RTL, synthesized as the frozen design was
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(call run_synthesis,$(ECO_SYNTH_DIR),default)

$(ECO_SYNTH_NETLIST) $(ECO_SYNTH_DIR)/inputs.sha256: RTL_FILES = $(ECO_RTL_FILES)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_RTL_FILES) FORCE
	$(call content_stamp,$(SYNTH_INPUTS),eco1 $(shell $(SYNTH_TOOL) --version))
