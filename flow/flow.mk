# layout flow: one folder per revision, build/layout/base and build/layout/reduced
LAYOUT_THREADS ?= 4
LAYOUT_SDC := constraints/func.sdc
LAYOUT_SHIFT_SDC := constraints/shift.sdc
LAYOUT_CONSTRAINTS := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
LAYOUT_COMMON := flow/setup.tcl $(wildcard $(PNR_HOOKS)/*.tcl) $(LAYOUT_CONSTRAINTS)

# the reduced revision starts from the base revision's scanned netlist, so its chains are the same
layout_netlist = $(if $(filter reduced,$(1)),$(BUILD)/layout/base/2_scan.v,$(SYNTH_NETLIST))

# a stage's stamp holds the hash of its inputs and is rewritten only when that changes
define layout_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# runs a stage script of the place-and-route tool in a revision's folder
define layout_run
	@mkdir -p $(@D)/logs
	LAYOUT_REVISION=$(1) LAYOUT_BUILD=$(@D) LAYOUT_NETLIST=$(call layout_netlist,$(1)) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(PNR_HOOKS) \
	    $(PNR_RUN) $(2) > $(@D)/logs/$(basename $(@F)).log 2>&1 || { tail -40 $(@D)/logs/$(basename $(@F)).log; exit 1; }
	@grep '^\(outline\|scan\|slack\|stage\):' $(@D)/logs/$(basename $(@F)).log || true
endef

# stages in order; each stamp takes the previous stage's stamp, so a change anywhere ahead reaches it
$(BUILD)/layout/%/1_floorplan.sha256: FORCE
	$(call layout_stamp,$(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl \
	    flow/pdn.tcl $(call layout_netlist,$*))

$(BUILD)/layout/%/1_floorplan.odb: $(BUILD)/layout/%/1_floorplan.sha256
	$(call layout_run,$*,flow/floorplan.tcl)

$(BUILD)/layout/%/2_global_place.sha256: $(BUILD)/layout/%/1_floorplan.sha256 FORCE
	$(call layout_stamp,$< $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl)

$(BUILD)/layout/%/2_global_place.odb: $(BUILD)/layout/%/2_global_place.sha256 | $(BUILD)/layout/%/1_floorplan.odb
	$(call layout_run,$*,flow/place.tcl)

$(BUILD)/layout/%/2_global_place.def $(BUILD)/layout/%/2_global_place.v $(BUILD)/layout/%/2_scan.v: \
    $(BUILD)/layout/%/2_global_place.odb
	@test -f $@

$(BUILD)/layout/%/3_place.sha256: $(BUILD)/layout/%/2_global_place.sha256 FORCE
	$(call layout_stamp,$< $(LAYOUT_COMMON) flow/repair.tcl)

$(BUILD)/layout/%/3_place.odb: $(BUILD)/layout/%/3_place.sha256 | $(BUILD)/layout/%/2_global_place.odb
	$(call layout_run,$*,flow/repair.tcl)

$(BUILD)/layout/%/4_cts.sha256: $(BUILD)/layout/%/3_place.sha256 FORCE
	$(call layout_stamp,$< $(LAYOUT_COMMON) flow/cts.tcl)

$(BUILD)/layout/%/4_cts.odb: $(BUILD)/layout/%/4_cts.sha256 | $(BUILD)/layout/%/3_place.odb
	$(call layout_run,$*,flow/cts.tcl)

$(BUILD)/layout/%/5_global_route.sha256: $(BUILD)/layout/%/4_cts.sha256 FORCE
	$(call layout_stamp,$< $(LAYOUT_COMMON) flow/global_route.tcl)

$(BUILD)/layout/%/5_global_route.odb: $(BUILD)/layout/%/5_global_route.sha256 | $(BUILD)/layout/%/4_cts.odb
	$(call layout_run,$*,flow/global_route.tcl)

$(BUILD)/layout/%/6_route.sha256: $(BUILD)/layout/%/5_global_route.sha256 FORCE
	$(call layout_stamp,$< $(LAYOUT_COMMON) flow/route.tcl)

$(BUILD)/layout/%/6_route.odb: $(BUILD)/layout/%/6_route.sha256 | $(BUILD)/layout/%/5_global_route.odb
	$(call layout_run,$*,flow/route.tcl)

$(BUILD)/layout/%/7_final.sha256: $(BUILD)/layout/%/6_route.sha256 FORCE
	$(call layout_stamp,$< $(LAYOUT_COMMON) flow/finish.tcl)

$(BUILD)/layout/%/7_final.odb: $(BUILD)/layout/%/7_final.sha256 | $(BUILD)/layout/%/6_route.odb
	$(call layout_run,$*,flow/finish.tcl)

$(BUILD)/layout/%/7_final.def $(BUILD)/layout/%/7_final.v: $(BUILD)/layout/%/7_final.odb
	@test -f $@

# GDS of the cells and SRAMs merged under the routed layout, by KLayout
$(BUILD)/layout/%/$(TOP).gds: $(BUILD)/layout/%/7_final.sha256 flow/merge_gds.py | $(BUILD)/layout/%/7_final.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py -rd def_file=$(@D)/7_final.def -rd gds_file=$@ \
	    > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }

# pictures by openroad from the DEF
LAYOUT_IMAGE = QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE_DEF=$(1) LAYOUT_IMAGE_PNG=$(2) LAYOUT_IMAGE_WIDTH=$(3) \
    LAYOUT_IMAGE_CONTROLS="$(4)" openroad -gui -exit flow/image.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

$(BUILD)/layout/%/placed.png: $(BUILD)/layout/%/3_place.sha256 flow/image.tcl | $(BUILD)/layout/%/3_place.odb
	$(call LAYOUT_IMAGE,$(@D)/3_place.def,$@,1200,)

.PHONY: layout-floorplan layout-global-place layout-place layout-cts layout-global-route layout-route layout-final \
    layout-gds place-ci check-floorplan layout-outline

REVISION ?= base
LAYOUT_DIR = $(BUILD)/layout/$(REVISION)

layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-global-place: $(LAYOUT_DIR)/2_global_place.odb
layout-place: $(LAYOUT_DIR)/3_place.odb
layout-cts: $(LAYOUT_DIR)/4_cts.odb
layout-global-route: $(LAYOUT_DIR)/5_global_route.odb
layout-route: $(LAYOUT_DIR)/6_route.odb
layout-final: $(LAYOUT_DIR)/7_final.odb
layout-gds: $(LAYOUT_DIR)/$(TOP).gds

# CI: the base revision through global placement, with its checks, the placed DEF and the last netlist
place-ci: $(BUILD)/layout/base/2_global_place.def $(BUILD)/layout/base/2_global_place.v

# floorplan and scan targets, on the placed base layout and on both routed ones
FLOORPLAN_CHECK_RUN = CHECK_DEF=$(1) CHECK_SETTINGS=$(dir $(1))settings.tcl CHECK_FINAL=$(2) \
    openroad -no_splash -exit checks/floorplan.tcl

check-floorplan: $(BUILD)/layout/base/2_global_place.def
	$(call FLOORPLAN_CHECK_RUN,$<,0)

check-layout-%: $(BUILD)/layout/%/7_final.def
	$(call FLOORPLAN_CHECK_RUN,$<,1)

# targets that the top Makefile reads
PLACE_TARGET := place-ci
PLACED_DEF := $(BUILD)/layout/base/2_global_place.def
PLACED_NETLIST := $(BUILD)/layout/base/2_global_place.v
FLOORPLAN_CHECK := check-floorplan
FINAL_TARGETS := $(foreach revision,base reduced,$(BUILD)/layout/$(revision)/7_final.def $(BUILD)/layout/$(revision)/$(TOP).gds)
OWN_CHECKS += check-layout-base check-layout-reduced

layout-outline: $(SYNTH_NETLIST)
	LAYOUT_REVISION=base LAYOUT_BUILD=$(BUILD)/layout/base LAYOUT_NETLIST=$(SYNTH_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) $(PNR_RUN) flow/outline.tcl | grep '^outline:'

# stamps and databases of the stages are kept, though only the pattern rules name them
LAYOUT_STAGES := 1_floorplan 2_global_place 3_place 4_cts 5_global_route 6_route 7_final
.NOTINTERMEDIATE: $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/layout/%/$(stage).sha256 $(BUILD)/layout/%/$(stage).odb) \
    $(BUILD)/layout/%/2_global_place.def $(BUILD)/layout/%/2_global_place.v $(BUILD)/layout/%/2_scan.v \
    $(BUILD)/layout/%/7_final.def $(BUILD)/layout/%/7_final.v
