SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP := hoopoe_cm
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml

# design sources, listed once in design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PDK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBS := $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_LIBS)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

# a stage follows the content of its inputs, not their dates, so it depends on a stamp that is rewritten only when
# the hash of its input files and settings changes
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# checks of the sources that CI asks of the sign-off command
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage,goals

-include tools/synth.mk
-include tools/pnr.mk
-include tools/sim.mk
-include flow/flow.mk
-include tb/bench.mk
-include checks/checks.mk

# targets of the layout flow, unless its fragment names others
PLACED_DEF ?= $(BUILD)/layout/base/2_global_place.def
PLACED_NETLIST ?= $(BUILD)/layout/base/2_global_place.v
PLACE_TARGET ?= $(PLACED_DEF)
FLOORPLAN_CHECK ?= check-floorplan
FINAL_TARGETS ?= $(foreach revision,base reduced,$(BUILD)/layout/$(revision)/7_final.def $(BUILD)/layout/$(revision)/$(TOP).gds)
OWN_CHECKS ?=

# the equivalence check takes the placed netlist, which the layout flow builds
$(BUILD)/eq/inputs.sha256: $(PLACED_NETLIST)

CI_STEPS = ci-function synth $(PLACE_TARGET) eq ci-early $(FLOORPLAN_CHECK) check-outline-negative
SIGNOFF_STEPS = synth $(FINAL_TARGETS) eq $(OWN_CHECKS) signoff-run

.PHONY: ci ci-function ci-early signoff signoff-run handoff clean

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-function

ci-early:
	test -n "$(PLACED_DEF)" && test -f "$(PLACED_DEF)"
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# every step runs even after a failure, so that one run shows all that is broken
define run_steps
	@passed=0; failed=0; \
	for step in $(1); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

ci:
	$(call run_steps,$(CI_STEPS))

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

# one whole run at a time, since each takes most of the machine
SIGNOFF_REVISIONS ?= base reduced
SIGNOFF_FLAGS ?=

signoff-run:
	status=0; \
	for revision in $(SIGNOFF_REVISIONS); do \
	    signoff run $(SIGNOFF_CONFIG) -D revision=$$revision $(SIGNOFF_FLAGS) || status=1; \
	done; \
	exit $$status

# hand-off views of each revision: GDS, routed DEF with the pin placement, abstract, Liberty, netlist, parasitics
# and constraints, with the sign-off report (timing, IR drop, measured latency) of the last signoff-run
HANDOFF_REVISIONS ?= base reduced

handoff:
	for revision in $(HANDOFF_REVISIONS); do \
	    $(MAKE) --no-print-directory REVISION=$$revision layout-gds layout-views || exit 1; \
	    folder=$(BUILD)/handoff/$$revision; \
	    layout=$(BUILD)/layout/$$revision; \
	    report=$(BUILD)/signoff/$(TOP)-$$revision/report.json; \
	    test -f $$report || { echo "no sign-off report for $$revision: run make signoff-run first"; exit 1; }; \
	    mkdir -p $$folder; \
	    cp $$layout/$(TOP).gds $$layout/8_final.def $$layout/8_final.v $$layout/8_final.spef $$folder/ || exit 1; \
	    cp $$layout/views/$(TOP).lef $$layout/views/$(TOP)_*.lib $$folder/ || exit 1; \
	    cp constraints/func.sdc constraints/shift.sdc $$folder/ || exit 1; \
	    cp $$report $$folder/signoff_report.json || exit 1; \
	done

# build/ may be a link to a cache folder, which is emptied but kept
clean:
	if [ -L $(BUILD) ]; then find $(BUILD)/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +; else rm -rf $(BUILD); fi
