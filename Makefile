SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# the design that a call builds: hoopoe_cm, at NUM_SLOTS = 4 in the revisions base and reduced, by default, or the
# derivative hoopoe_cm5, at NUM_SLOTS = 5 in one outline, as in make DESIGN=hoopoe_cm5 TARGET; each has its own
# design description, build folder, sign-off configuration and list of revisions. CORE is the instance of
# hoopoe_cm inside the top, which prefixes the names of the derivative's netlist and layout. The tables that the
# documents include take a revision's file name and subject from table_name and table_subject.
DESIGN ?= hoopoe_cm
ifeq ($(DESIGN),hoopoe_cm)
DESIGN_FILE := design.json
BUILD := build
REVISIONS := base reduced
CORE :=
table_name = $(1)
table_subject = the $(1) revision
else ifeq ($(DESIGN),hoopoe_cm5)
DESIGN_FILE := design_cm5.json
BUILD := build/cm5
REVISIONS := base
CORE := u_core
table_name = cm5
table_subject = hoopoe_cm5
else
$(error DESIGN is hoopoe_cm or hoopoe_cm5, not $(DESIGN))
endif
export DESIGN
TOP := $(DESIGN)
SIGNOFF_CONFIG := signoff/$(TOP).toml
# the folder of a whole sign-off run, with % for the revision: build/signoff/NAME whatever the build folder, with
# NAME as the configuration gives it, or else its file name
SIGNOFF_NAME := $(or $(shell sed -n '/^\[/q; s/^name *= *"\(.*\)"$$/\1/p' $(SIGNOFF_CONFIG) 2>/dev/null),$(TOP))
SIGNOFF_RUN := build/signoff/$(subst $$revision,%,$(SIGNOFF_NAME))

# design sources, listed once in the design description
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error $(DESIGN_FILE) lists no RTL files)
endif

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
# cell and SRAM views of the layout flow's copy of the kit (cell Liberty 0.1.3), which every step reads
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/$(SRAM)_slow_1p08V_125C.lib

# a stage follows the content of its inputs, not their dates, so it depends on a stamp that is rewritten only when
# the hash of its input files and settings changes
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# checks of the sources that CI asks of the sign-off command; the goals wait for the whole run, since the outline
# goal needs a routed layout, which CI does not build
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage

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
FINAL_TARGETS ?= $(foreach revision,$(REVISIONS),$(BUILD)/layout/$(revision)/7_final.def $(BUILD)/layout/$(revision)/$(TOP).gds)
OWN_CHECKS ?=
# checks that read the sign-off's own files, after its run
SIGNOFF_CHECKS ?=

# the equivalence check takes the placed netlist, which the layout flow builds
$(BUILD)/eq/inputs.sha256: $(PLACED_NETLIST)

# the reduced-outline rule means nothing to a design without a reduced revision, such as the derivative
OUTLINE_CHECKS := $(if $(filter reduced,$(REVISIONS)),check-outline-negative)

# the derivative's floorplan band binds at both ends, and its negative run needs the placed layout
FLOORPLAN_NEGATIVE := $(if $(filter hoopoe_cm5,$(DESIGN)),check-floorplan-negative)

CI_STEPS = ci-function synth $(PLACE_TARGET) eq ci-early $(FLOORPLAN_CHECK) $(OUTLINE_CHECKS) $(FLOORPLAN_NEGATIVE)
SIGNOFF_STEPS = synth $(FINAL_TARGETS) eq $(OWN_CHECKS) signoff-run $(SIGNOFF_CHECKS) check-handoff

# a call for hoopoe_cm runs the derivative's steps after its own, in a make call of their own
ifeq ($(DESIGN),hoopoe_cm)
CI_STEPS += ci-derivative
SIGNOFF_STEPS += signoff-derivative
endif

.PHONY: ci ci-function ci-early ci-derivative signoff signoff-derivative signoff-run handoff handoff-derivative handoff-pin-tables clean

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

ci-derivative:
	$(MAKE) --no-print-directory DESIGN=hoopoe_cm5 ci

signoff-derivative:
	$(MAKE) --no-print-directory DESIGN=hoopoe_cm5 signoff

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

# one whole run at a time, since each takes most of the machine; a design of one outline has no revision in its
# configuration
SIGNOFF_REVISIONS ?= $(REVISIONS)
SIGNOFF_FLAGS ?=

signoff-run:
	status=0; \
	for revision in $(SIGNOFF_REVISIONS); do \
	    signoff run $(SIGNOFF_CONFIG) $(if $(filter reduced,$(REVISIONS)),-D revision=$$revision) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	exit $$status

# hand-off of each revision: GDS, routed DEF with the pin placement, netlist, the parasitics that its sign-off run
# timed, Liberty views written from them, the abstract, a stand-alone SDC for each mode and corner, and the report
# of that run (timing, IR drop, measured latency)
HANDOFF_REVISIONS ?= $(REVISIONS)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
handoff_corner_name = $(word 2,$(subst :, ,$(filter $(1):%,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C)))

# the sign-off run of a revision, from signoff-run by default
HANDOFF_SIGNOFF ?= $(SIGNOFF_RUN)
handoff_signoff = $(subst %,$(1),$(HANDOFF_SIGNOFF))

$(call handoff_signoff,%)/report.json:
	@echo "no sign-off report $@: run make signoff-run, or name another run by HANDOFF_SIGNOFF"; exit 1

define handoff_revision
$(HANDOFF_DIR)/$(1)/signoff_report.json: $(call handoff_signoff,$(1))/report.json $(BUILD)/layout/$(1)/8_final.def
	@mkdir -p $$(@D)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    verdict = report.get("verdict"); digest = report.get("inputs", {}).get(sys.argv[2]); \
	    sys.exit("%s has the verdict %s" % (sys.argv[1], verdict) if verdict in ("FAIL", "ERROR") \
	        else "%s is of another layout than %s" % (sys.argv[1], sys.argv[2]) if digest != sys.argv[3] else None)' \
	    $$< $(BUILD)/layout/$(1)/8_final.def $$$$(sha256sum $(BUILD)/layout/$(1)/8_final.def | cut -d' ' -f1)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(TOP).gds: $(BUILD)/layout/$(1)/$(TOP).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(TOP).def: $(BUILD)/layout/$(1)/8_final.def
	@mkdir -p $$(@D)
	cp $$< $$@

# the netlist that the sign-off's LVS and timing read, written by that run from the same DEF
$(HANDOFF_DIR)/$(1)/$(TOP).v: $(HANDOFF_DIR)/$(1)/signoff_report.json
	cp $(call handoff_signoff,$(1))/layout/final.v $$@

$(HANDOFF_DIR)/$(1)/$(TOP).lef: $(HANDOFF_DIR)/$(1)/$(TOP)_func_typ.lib
	@test -f $$@
endef

# parasitics of the sign-off run, taken with its report so that both are of one layout
define handoff_corner
$(HANDOFF_DIR)/$(1)/$(TOP)_$(2).spef: $(HANDOFF_DIR)/$(1)/signoff_report.json
	cp $(call handoff_signoff,$(1))/parasitics/$(call handoff_corner_name,$(2)).spef $$@
endef

# the Liberty view of a mode and corner, written from those parasitics in a session of its own; the abstract comes
# with the typical view of mode func
define handoff_view
$(HANDOFF_DIR)/$(1)/$(TOP)_$(2)_$(3).lib: $(HANDOFF_DIR)/$(1)/$(TOP)_$(3).spef $(BUILD)/layout/$(1)/8_final.odb \
    flow/views.tcl flow/abstract.tcl
	@mkdir -p $(HANDOFF_DIR)/logs/$(1)
	LAYOUT_CORNER=$(3) LAYOUT_VIEW_MODE=$(2) LAYOUT_REVISION=$(1) LAYOUT_BUILD=$(BUILD)/layout/$(1) \
	LAYOUT_NETLIST=$(call layout_netlist,$(1)) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(PNR_HOOKS) LAYOUT_VIEW_SPEF=$$< LAYOUT_VIEW_DIR=$$(@D) \
	    $(PNR_RUN) flow/views.tcl > $(HANDOFF_DIR)/logs/$(1)/view_$(2)_$(3).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/$(1)/view_$(2)_$(3).log; exit 1; }
endef

# constraints that stand alone, with the clock arrivals of that layout and those parasitics
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(TOP)_$(2)_$(3).sdc: $(HANDOFF_DIR)/$(1)/$(TOP)_$(3).spef $(BUILD)/layout/$(1)/8_final.def \
    handoff/standalone_sdc.tcl constraints/$(2).sdc constraints/crossings.sdc /opt/signoff/sdc.tcl
	@mkdir -p $(HANDOFF_DIR)/logs/$(1)
	STANDALONE_DEF=$(BUILD)/layout/$(1)/8_final.def STANDALONE_SPEF=$$< STANDALONE_CORNER=$(3) \
	STANDALONE_SDC=constraints/$(2).sdc STANDALONE_OUT=$$@ STANDALONE_LABEL="revision $(1), mode $(2)" \
	    openroad -no_splash -exit handoff/standalone_sdc.tcl > $(HANDOFF_DIR)/logs/$(1)/sdc_$(2)_$(3).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/$(1)/sdc_$(2)_$(3).log; exit 1; }
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))) \
    $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(revision),$(corner))) \
        $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(revision),$(mode),$(corner))) \
            $(eval $(call handoff_view,$(revision),$(mode),$(corner))))))

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(TOP),.gds .def .v .lef \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).lib _$(mode)_$(corner).sdc))) \
    $(HANDOFF_DIR)/$(1)/signoff_report.json

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_files,$(revision))) $(if $(filter hoopoe_cm,$(DESIGN)),handoff-derivative)

# the derivative's views beside hoopoe_cm's, from its own build folder
handoff-derivative:
	$(MAKE) --no-print-directory DESIGN=hoopoe_cm5 handoff

# the late path to one port in the view writer's session and from the hand-off's netlist, pin by pin, as in
# make handoff-port-path-reduced PORT='trig_data[28]'; the mode and corner are PORT_PATH_MODE and PORT_PATH_CORNER
PORT_PATH_MODE ?= func
PORT_PATH_CORNER ?= slow

handoff-port-path-%: flow/views.tcl handoff/port_path.tcl handoff/compare_paths.tcl FORCE
	@test -n "$(PORT)" || { echo "name the port: make $@ PORT=NAME"; exit 1; }
	@$(MAKE) --no-print-directory $(addprefix $(HANDOFF_DIR)/$*/$(TOP),.v _$(PORT_PATH_CORNER).spef \
	    _$(PORT_PATH_MODE)_$(PORT_PATH_CORNER).sdc) $(BUILD)/layout/$*/8_final.odb
	@mkdir -p $(HANDOFF_CHECK_DIR)/$*/path
	LAYOUT_CORNER=$(PORT_PATH_CORNER) LAYOUT_VIEW_MODE=$(PORT_PATH_MODE) LAYOUT_REVISION=$* \
	LAYOUT_BUILD=$(BUILD)/layout/$* LAYOUT_NETLIST=$(call layout_netlist,$*) LAYOUT_SDC=$(LAYOUT_SDC) \
	LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(PNR_HOOKS) \
	LAYOUT_VIEW_SPEF=$(HANDOFF_DIR)/$*/$(TOP)_$(PORT_PATH_CORNER).spef LAYOUT_VIEW_DIR=$(HANDOFF_CHECK_DIR)/$*/path \
	LAYOUT_VIEW_PATH_PORT='$(PORT)' \
	    $(PNR_RUN) flow/views.tcl > $(HANDOFF_CHECK_DIR)/$*/path/writer.log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECK_DIR)/$*/path/writer.log; exit 1; }
	PORT_PATH_TOP=$(TOP) PORT_PATH_FOLDER=$(HANDOFF_DIR)/$* PORT_PATH_MODE=$(PORT_PATH_MODE) \
	PORT_PATH_CORNER=$(PORT_PATH_CORNER) PORT_PATH_PORT='$(PORT)' PORT_PATH_OUT=$(HANDOFF_CHECK_DIR)/$*/path/netlist_$(PORT_PATH_MODE)_$(PORT_PATH_CORNER).txt \
	    sta -no_splash -exit handoff/port_path.tcl > $(HANDOFF_CHECK_DIR)/$*/path/netlist.log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECK_DIR)/$*/path/netlist.log; exit 1; }
	tclsh handoff/compare_paths.tcl $(HANDOFF_CHECK_DIR)/$*/path/netlist_$(PORT_PATH_MODE)_$(PORT_PATH_CORNER).txt \
	    $(HANDOFF_CHECK_DIR)/$*/path/path_$(PORT_PATH_MODE)_$(PORT_PATH_CORNER).txt \
	    | tee $(HANDOFF_CHECK_DIR)/$*/path/compare_$(PORT_PATH_MODE)_$(PORT_PATH_CORNER).txt

# the setup slack of one input port with the chip's driver on the port, on its clock, on both or on neither, from
# the hand-off's netlist and through its view, as in make handoff-input-drive-reduced PORT='scan_in[4]'; the ideal
# ramps take the slews that the driver gives in the netlist's session
INPUT_DRIVE_CLOCK ?= clk

handoff-input-drive-%: handoff/input_drive.tcl FORCE
	@test -n "$(PORT)" || { echo "name the port: make $@ PORT=NAME"; exit 1; }
	@test -f $(HANDOFF_CHECK_DIR)/$*/$(TOP)_top_$(PORT_PATH_MODE)_$(PORT_PATH_CORNER).v \
	    || { echo "no small top in $(HANDOFF_CHECK_DIR)/$*: run make check-handoff-$* first"; exit 1; }
	@mkdir -p $(HANDOFF_CHECK_DIR)/$*/drive
	@slews=$$(INPUT_DRIVE_FOLDER=$(HANDOFF_DIR)/$* INPUT_DRIVE_WORK=$(HANDOFF_CHECK_DIR)/$* INPUT_DRIVE_SOURCE=netlist \
	    INPUT_DRIVE_MODE=$(PORT_PATH_MODE) INPUT_DRIVE_CORNER=$(PORT_PATH_CORNER) INPUT_DRIVE_PORT='$(PORT)' \
	    INPUT_DRIVE_CLOCK=$(INPUT_DRIVE_CLOCK) INPUT_DRIVE_TOP=$(TOP) INPUT_DRIVE_CASE=both INPUT_DRIVE_SLEWS="0 0" \
	    sta -no_splash -exit handoff/input_drive.tcl 2>&1 | sed -nE 's/.*port slew ([0-9.]+) ns, clock slew ([0-9.]+) ns.*/\1 \2/p'); \
	test -n "$$slews" || { echo "no slews from the netlist's session"; exit 1; }; \
	for case in both port clock ideal; do \
	    for source in netlist view; do \
	        tool=$$([ $$source = netlist ] && echo sta || echo openroad); \
	        INPUT_DRIVE_FOLDER=$(HANDOFF_DIR)/$* INPUT_DRIVE_WORK=$(HANDOFF_CHECK_DIR)/$* INPUT_DRIVE_SOURCE=$$source \
	        INPUT_DRIVE_MODE=$(PORT_PATH_MODE) INPUT_DRIVE_CORNER=$(PORT_PATH_CORNER) INPUT_DRIVE_PORT='$(PORT)' \
	        INPUT_DRIVE_CLOCK=$(INPUT_DRIVE_CLOCK) INPUT_DRIVE_TOP=$(TOP) INPUT_DRIVE_CASE=$$case INPUT_DRIVE_SLEWS="$$slews" \
	            $$tool -no_splash -exit handoff/input_drive.tcl > $(HANDOFF_CHECK_DIR)/$*/drive/$${case}_$$source.log 2>&1; \
	        grep '^input drive:' $(HANDOFF_CHECK_DIR)/$*/drive/$${case}_$$source.log \
	            || { tail -5 $(HANDOFF_CHECK_DIR)/$*/drive/$${case}_$$source.log; exit 1; }; \
	    done; \
	done

# pin tables of the integration notes, from the routed DEF of each revision; RUN numbers the layout runs of a
# design with two outlines, as in make handoff-pin-tables RUN=10 for base-10 and reduced-10, and names the one run
# of a design with one outline, as in make DESIGN=hoopoe_cm5 handoff-pin-tables RUN=signoff-10
pin_table_run = $(if $(filter reduced,$(HANDOFF_REVISIONS)),$(1)-$(RUN),$(RUN))

handoff-pin-tables: $(foreach revision,$(HANDOFF_REVISIONS),$(BUILD)/layout/$(revision)/8_final.def) handoff/pin_table.tcl
	test -n "$(RUN)" || { echo "name the layout run: make handoff-pin-tables RUN=N"; exit 1; }
	$(foreach revision,$(HANDOFF_REVISIONS),tclsh handoff/pin_table.tcl $(BUILD)/layout/$(revision)/8_final.def \
	    doc/pins_$(call table_name,$(revision)).rst '$(call table_subject,$(revision))' \
	    $(call pin_table_run,$(revision)) $(words $(HANDOFF_REVISIONS)) &&) true

# build/ may be a link to a cache folder, which is emptied but kept
clean:
	if [ -L $(BUILD) ]; then find $(BUILD)/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +; else rm -rf $(BUILD); fi
