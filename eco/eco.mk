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

# the ECO stage on each routed revision of release 1.1, with the sign-off's parasitics of that layout; it writes
# revision REVISION-eco1 beside it. The start is checked against the DEF that release 1.1 signed off.
ECO_REVISIONS := base reduced
ECO_LAYOUTS := $(foreach revision,$(ECO_REVISIONS),$(revision)-eco1)
ECO_START_HASHES := eco/start.sha256

define eco_revision
$(BUILD)/layout/$(1)-eco1/8_final.sha256: $(BUILD)/layout/$(1)/8_final.sha256 \
    $(call clock_parasitics,$(1))/$(CLOCK_SPEF_slow) FORCE
	$$(call layout_stamp,$$(filter-out FORCE,$$^) $(LAYOUT_COMMON) flow/eco1.tcl flow/route_settings.tcl)

$(BUILD)/layout/$(1)-eco1/8_final.odb: $(BUILD)/layout/$(1)-eco1/8_final.sha256 | $(BUILD)/layout/$(1)/8_final.odb
	@mkdir -p $$(@D)/logs
	ECO_START=$(BUILD)/layout/$(1) ECO_SPEF_DIR=$(call clock_parasitics,$(1)) LAYOUT_REVISION=$(1)-eco1 \
	LAYOUT_BUILD=$$(@D) LAYOUT_NETLIST=$(BUILD)/eco/synth/$(TOP).v LAYOUT_SDC=$(LAYOUT_SDC) \
	LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(PNR_HOOKS) \
	    $(PNR_RUN) flow/eco1.tcl > $$(@D)/logs/8_final.log 2>&1 || { tail -40 $$(@D)/logs/8_final.log; exit 1; }
	@grep '^\(eco\|slack\|stage\):' $$(@D)/logs/8_final.log

$(BUILD)/layout/$(1)-eco1/8_final.def $(BUILD)/layout/$(1)-eco1/8_final.v $(BUILD)/layout/$(1)-eco1/eco1_spares.txt: \
    $(BUILD)/layout/$(1)-eco1/8_final.odb
	@test -f $$@
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

.PHONY: eco-layout eco-start-check
eco-layout: $(foreach layout,$(ECO_LAYOUTS),$(BUILD)/layout/$(layout)/8_final.def $(BUILD)/layout/$(layout)/$(TOP).gds)

# both starts rebuilt equal to the routed DEF of release 1.1
eco-start-check: $(foreach revision,$(ECO_REVISIONS),$(BUILD)/layout/$(revision)/8_final.def)
	sha256sum --check --strict $(ECO_START_HASHES)

# kept-edge pins of each ECO revision, identical to its start
.PHONY: check-kept-pins-eco
check-kept-pins-eco: $(foreach revision,$(ECO_REVISIONS),$(BUILD)/layout/$(revision)/8_final.def \
    $(BUILD)/layout/$(revision)-eco1/8_final.def)
	$(foreach revision,$(ECO_REVISIONS),tclsh checks/kept_pins.tcl $(BUILD)/layout/$(revision)/8_final.def \
	    $(BUILD)/layout/$(revision)-eco1/8_final.def &&) true

ECO_STEPS := eco-start-check eco-synth eco-layout eco-model eco-tb
OWN_CHECKS += $(foreach layout,$(ECO_LAYOUTS),check-layout-$(layout)) check-kept-pins-eco eco-prove-survivors

# the changed nets and the used spares over the routed ECO revision
$(BUILD)/layout/%-eco1/eco.png: $(BUILD)/layout/%-eco1/8_final.def flow/eco_image.tcl
	ECO_IMAGE_NETS=$(@D)/eco1_nets.txt ECO_IMAGE_SPARES=$(@D)/eco1_spares.txt \
	    $(call layout_picture,$<,$(@D)/eco_full.png,2400,Nets/Power false Nets/Ground false,flow/eco_image.tcl)
	magick $(@D)/eco_full.png -resize 400x -colors 64 $@

include eco/bench.mk

ECO_CI_STEPS := eco-ci

# registers that the patched netlist adds, and those whose input cones it changes
.PHONY: eco-diff
eco-diff: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) checks/register_cones.py
	python3 checks/register_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) | tee $(ECO_DIR)/diff.txt

# slack at the registers that the ECO changed, in each revision before and after it, with the sign-off's parasitics
ECO_PATHS_DIR := $(ECO_DIR)/paths
eco_paths_spef = $(if $(filter slow,$(2)),$(call clock_parasitics,$(1))/$(CLOCK_SPEF_slow),$(call clock_parasitics,$(1))/$(CLOCK_SPEF_fast))

.PHONY: eco-paths
eco-paths: $(foreach revision,$(ECO_REVISIONS) $(ECO_LAYOUTS),$(foreach corner,slow fast,$(ECO_PATHS_DIR)/$(revision)_$(corner).txt))
	@cat $^

define eco_paths_rule
$(ECO_PATHS_DIR)/$(1)_$(2).txt: $(BUILD)/layout/$(1)/8_final.odb $(call eco_paths_spef,$(1),$(2)) checks/eco_paths.tcl
	@mkdir -p $$(@D)
	ECO_PATHS_CORNER=$(2) ECO_PATHS_DB=$$< ECO_PATHS_MODE=func ECO_PATHS_SDC=$(LAYOUT_SDC) \
	ECO_PATHS_SPEF=$$(word 2,$$^) $(PNR_RUN) checks/eco_paths.tcl > $$(@:.txt=.log) 2>&1 \
	    || { tail -5 $$(@:.txt=.log); exit 1; }
	grep '^eco paths:' $$(@:.txt=.log) | sed 's/^/$(1) /' > $$@
endef
$(foreach revision,$(ECO_REVISIONS) $(ECO_LAYOUTS),$(foreach corner,slow fast,$(eval $(call eco_paths_rule,$(revision),$(corner)))))

# the ECO stage run again on the same inputs into a scratch folder must write the same DEF
ECO_RERUN_DIR := $(ECO_DIR)/rerun
same_def = { if test "$$(sha256sum < $(1))" = "$$(sha256sum < $(2))"; then echo "eco rerun: $(2) equals $(1)"; \
    else echo "eco rerun: FAIL $(2) differs from $(1)"; false; fi; }

.PHONY: eco-rerun-check eco-rerun-check-negative
eco-rerun-check: $(foreach revision,$(ECO_REVISIONS),$(ECO_RERUN_DIR)/$(revision)-eco1/8_final.def)
	$(foreach revision,$(ECO_REVISIONS),$(call same_def,$(BUILD)/layout/$(revision)-eco1/8_final.def,$(ECO_RERUN_DIR)/$(revision)-eco1/8_final.def) &&) true

$(ECO_RERUN_DIR)/%-eco1/8_final.def: $(BUILD)/layout/%-eco1/8_final.def
	@mkdir -p $(@D)
	ECO_START=$(BUILD)/layout/$* ECO_SPEF_DIR=$(call clock_parasitics,$*) LAYOUT_REVISION=$*-eco1 \
	LAYOUT_BUILD=$(@D) LAYOUT_NETLIST=$(ECO_SYNTH_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
	LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(PNR_HOOKS) \
	    $(PNR_RUN) flow/eco1.tcl > $(@D)/8_final.log 2>&1 || { tail -20 $(@D)/8_final.log; exit 1; }

# the comparison must fail on the start, which differs from its ECO revision
eco-rerun-check-negative: $(BUILD)/layout/base/8_final.def $(BUILD)/layout/base-eco1/8_final.def
	@if $(call same_def,$(word 2,$^),$<); then echo "FAIL: the rerun check passed on two different DEFs"; exit 1; fi
	@echo "ECO RERUN NEGATIVE PASS: the check failed on the start against its ECO revision"

OWN_CHECKS += eco-rerun-check
