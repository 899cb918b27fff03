# layout flow: one folder per revision, build/layout/base and build/layout/reduced
LAYOUT_THREADS ?= 4

# top module that the stage scripts link and name their views after
export LAYOUT_TOP := $(or $(TOP),hoopoe_cm)
LAYOUT_SDC := constraints/func.sdc
LAYOUT_SHIFT_SDC := constraints/shift.sdc
LAYOUT_COMMON := flow/setup.tcl $(wildcard $(PNR_HOOKS)/*.tcl) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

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
	LAYOUT_REVISION=$(1) LAYOUT_BUILD=$(@D) LAYOUT_NETLIST=$(call layout_netlist,$(1)) LAYOUT_SDC=$(LAYOUT_SDC) \
	LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(PNR_HOOKS) \
	    $(PNR_RUN) $(2) > $(@D)/logs/$(basename $(@F)).log 2>&1 || { tail -40 $(@D)/logs/$(basename $(@F)).log; exit 1; }
	@grep '^\(outline\|scan\|slack\|stage\|check\):' $(@D)/logs/$(basename $(@F)).log || true
endef

# stage, its script and the scripts that it sources, the stage before, the revision; each stamp takes the previous
# stage's stamp, so a change anywhere ahead reaches it. The rules are written out for each revision, since make
# takes a stamp that a pattern rule has rewritten unchanged for a new one.
define layout_stage
$(BUILD)/layout/$(4)/$(1).sha256: $(if $(3),$(BUILD)/layout/$(4)/$(3).sha256) FORCE
	$$(call layout_stamp,$$(filter-out FORCE,$$^) $(LAYOUT_COMMON) $(2))

$(BUILD)/layout/$(4)/$(1).odb: $(BUILD)/layout/$(4)/$(1).sha256 $(if $(3),| $(BUILD)/layout/$(4)/$(3).odb)
	$$(call layout_run,$(4),$(firstword $(2)))
endef

# revisions: hoopoe_cm has a reduced outline, the derivative one outline
LAYOUT_REVISIONS := $(if $(filter hoopoe_cm,$(LAYOUT_TOP)),base reduced,base)
define layout_revision
$(call layout_stage,1_floorplan,flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl,,$(1))
$(call layout_stage,2_global_place,flow/place.tcl flow/pair_region.tcl flow/scan_stitch.tcl flow/spares.tcl,1_floorplan,$(1))
$(call layout_stage,3_place,flow/repair.tcl,2_global_place,$(1))
$(call layout_stage,4_cts,flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl,3_place,$(1))
$(call layout_stage,5_global_route,flow/global_route.tcl flow/route_settings.tcl,4_cts,$(1))
$(call layout_stage,6_route,flow/route.tcl,5_global_route,$(1))
$(call layout_stage,7_eco,flow/eco.tcl flow/clock_balance.tcl,6_route,$(1))
$(call layout_stage,8_final,flow/finish.tcl,7_eco,$(1))

$(BUILD)/layout/$(1)/2_global_place.def $(BUILD)/layout/$(1)/2_global_place.v $(BUILD)/layout/$(1)/2_scan.v: \
    $(BUILD)/layout/$(1)/2_global_place.odb
	@test -f $$@

$(BUILD)/layout/$(1)/8_final.def $(BUILD)/layout/$(1)/8_final.v: $(BUILD)/layout/$(1)/8_final.odb
	@test -f $$@
endef
$(foreach revision,$(LAYOUT_REVISIONS),$(eval $(call layout_revision,$(revision))))

# the netlist of each revision
$(BUILD)/layout/base/1_floorplan.sha256: $(SYNTH_NETLIST)
$(BUILD)/layout/reduced/1_floorplan.sha256: $(BUILD)/layout/base/2_scan.v

# views of the flow's own extraction: Liberty of each mode and corner, a session each, and the abstract LEF with
# the typical view of mode func
LAYOUT_CORNERS := slow typ fast
LAYOUT_MODES := func shift
define layout_view
$(BUILD)/layout/$(1)/views/$(TOP)_$(2)_$(3).lib: $(BUILD)/layout/$(1)/8_final.odb flow/views.tcl flow/abstract.tcl
	@mkdir -p $$(@D)
	LAYOUT_CORNER=$(3) LAYOUT_VIEW_MODE=$(2) LAYOUT_REVISION=$(1) LAYOUT_BUILD=$(BUILD)/layout/$(1) \
	LAYOUT_NETLIST=$(call layout_netlist,$(1)) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(PNR_HOOKS) $(PNR_RUN) flow/views.tcl > $$(@D)/$(2)_$(3).log 2>&1 \
	    || { tail -20 $$(@D)/$(2)_$(3).log; exit 1; }
endef
$(foreach revision,$(LAYOUT_REVISIONS),$(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(LAYOUT_CORNERS),\
    $(eval $(call layout_view,$(revision),$(mode),$(corner))))))

$(BUILD)/layout/%/views/$(TOP).lef: $(BUILD)/layout/%/views/$(TOP)_func_typ.lib
	@test -f $@

# GDS of the cells and SRAMs merged under the routed layout, by KLayout
$(BUILD)/layout/%/$(TOP).gds: $(BUILD)/layout/%/8_final.def flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ \
	    > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }
	@grep '^gds:' $(@D)/logs/gds.log

# pictures by openroad: the placed layout, and the congestion of a global route of it
layout_picture = QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE_DEF=$(1) LAYOUT_IMAGE_PNG=$(2) LAYOUT_IMAGE_WIDTH=$(3) \
    LAYOUT_IMAGE_CONTROLS="$(4)" openroad -gui -exit $(5) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# drawn large, since the viewer leaves out cells of under a pixel, and then scaled down
$(BUILD)/layout/%/placed.png: $(BUILD)/layout/%/3_place.odb flow/image.tcl
	$(call layout_picture,$(@D)/3_place.def,$(@D)/placed_full.png,2400,Nets/Power false Nets/Ground false,flow/image.tcl)
	magick $(@D)/placed_full.png -resize 640x $@

$(BUILD)/layout/%/routed.png: $(BUILD)/layout/%/8_final.odb flow/image.tcl
	$(call layout_picture,$(@D)/8_final.def,$(@D)/routed_full.png,2400,Nets/Power false Nets/Ground false,flow/image.tcl)
	magick $(@D)/routed_full.png -resize 640x $@

$(BUILD)/layout/%/congestion.png: $(BUILD)/layout/%/4_cts.odb flow/congestion_image.tcl flow/route_settings.tcl
	LAYOUT_REVISION=$* $(call layout_picture,$(@D)/4_cts.def,$(@D)/congestion_full.png,2000,,flow/congestion_image.tcl)
	magick $(@D)/congestion_full.png -resize 800x $@

# the clock distribution over the routed base revision, for the specification: the trunk's nets, and rings that
# make draws over the pin buffers, trunk cells, region drivers, SRAM taps and clock gates; the derivative's picture
# has a name of its own
CLOCK_PICTURE := doc/images/clock_tree$(if $(filter-out hoopoe_cm,$(LAYOUT_TOP)),_$(LAYOUT_TOP)).png

$(CLOCK_PICTURE): $(BUILD)/layout/base/8_final.def flow/clock_image.tcl
	$(call layout_picture,$<,$(BUILD)/layout/base/clock_full.png,2400,,flow/clock_image.tcl)
	magick $(BUILD)/layout/base/clock_full.png -fill none -strokewidth 5 \
	    -draw "$$(cat $(BUILD)/layout/base/clock_full.png.draw)" -resize 1000x $@

clock-picture: $(CLOCK_PICTURE)

.PHONY: check-floorplan-negative check-layout-negative clock-picture layout-floorplan layout-global-place layout-place layout-cts layout-global-route layout-route layout-eco \
    layout-final layout-gds layout-views layout-pictures place-ci check-floorplan check-outline-negative check-kept-pins \
    layout-outline

REVISION ?= base
LAYOUT_DIR = $(BUILD)/layout/$(REVISION)

layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-global-place: $(LAYOUT_DIR)/2_global_place.odb
layout-place: $(LAYOUT_DIR)/3_place.odb
layout-cts: $(LAYOUT_DIR)/4_cts.odb
layout-global-route: $(LAYOUT_DIR)/5_global_route.odb
layout-route: $(LAYOUT_DIR)/6_route.odb
layout-eco: $(LAYOUT_DIR)/7_eco.odb
layout-final: $(LAYOUT_DIR)/8_final.odb
layout-gds: $(LAYOUT_DIR)/$(TOP).gds
layout-views: $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_DIR)/views/$(TOP)_$(mode)_$(corner).lib)) \
    $(LAYOUT_DIR)/views/$(TOP).lef
layout-pictures: $(LAYOUT_DIR)/placed.png $(LAYOUT_DIR)/congestion.png $(LAYOUT_DIR)/routed.png

# CI: the base revision through global placement, with its checks, the placed DEF and the last netlist
place-ci: $(BUILD)/layout/base/2_global_place.def $(BUILD)/layout/base/2_global_place.v

# floorplan and scan targets, on the placed base layout and on both routed ones
floorplan_check = CHECK_DEF=$(1) CHECK_SETTINGS=$(or $(3),$(dir $(1))settings.tcl) CHECK_FINAL=$(2) \
    openroad -no_splash -exit checks/floorplan.tcl

check-floorplan: $(BUILD)/layout/base/2_global_place.def
	$(call floorplan_check,$<,0)

check-layout-%: $(BUILD)/layout/%/8_final.def
	$(call floorplan_check,$<,1)

# The derivative's band of 43.5 to 44.0% must fail its placed layout in an outline 172 sites (82.56 um) wider, which
# holds the same cells at about 43.0%; the wider outline also breaks its aspect, notch and east-aligned rows.
FLOORPLAN_NEGATIVE_DIR := $(BUILD)/checks/floorplan_negative

check-floorplan-negative: $(BUILD)/layout/base/2_global_place.def checks/floorplan.tcl checks/floorplan_band_negative.tcl
	@test "$(TOP)" = hoopoe_cm5 || { echo "the band binds at both ends on the derivative alone: make DESIGN=hoopoe_cm5 $@"; exit 1; }
	@mkdir -p $(FLOORPLAN_NEGATIVE_DIR)
	tclsh checks/floorplan_band_negative.tcl $< $(FLOORPLAN_NEGATIVE_DIR)/widened.def 172
	@if $(call floorplan_check,$(FLOORPLAN_NEGATIVE_DIR)/widened.def,0,$(<D)/settings.tcl) \
	    > $(FLOORPLAN_NEGATIVE_DIR)/check.log 2>&1; then \
	    echo "FAIL: the floorplan check passed the widened outline"; exit 1; \
	fi
	grep -E '^FAIL: planned utilization [0-9.]+% is below 43.5%$$' $(FLOORPLAN_NEGATIVE_DIR)/check.log
	@echo "FLOORPLAN NEGATIVE PASS: the check failed the utilization of the widened outline"

# the same on the routed layout, whose measured utilization the band holds; hoopoe_cm's routed base revision already
# fails the band, so the widened copy shows nothing there
check-layout-negative: $(BUILD)/layout/base/8_final.def checks/floorplan.tcl checks/floorplan_band_negative.tcl
	@test "$(TOP)" = hoopoe_cm5 || { echo "the negative run needs a routed layout inside the band: make DESIGN=hoopoe_cm5 $@"; exit 1; }
	@mkdir -p $(FLOORPLAN_NEGATIVE_DIR)
	tclsh checks/floorplan_band_negative.tcl $< $(FLOORPLAN_NEGATIVE_DIR)/widened_routed.def 172
	@if $(call floorplan_check,$(FLOORPLAN_NEGATIVE_DIR)/widened_routed.def,1,$(<D)/settings.tcl) \
	    > $(FLOORPLAN_NEGATIVE_DIR)/check_routed.log 2>&1; then \
	    echo "FAIL: the floorplan check passed the widened routed outline"; exit 1; \
	fi
	grep -E '^FAIL: routed utilization [0-9.]+% is below 43.5%$$' $(FLOORPLAN_NEGATIVE_DIR)/check_routed.log
	@echo "LAYOUT NEGATIVE PASS: the check failed the routed utilization of the widened outline"

# the reduced-outline rule must fail a base outline too tall for four steps
check-outline-negative: checks/outline_rule.tcl checks/outline_rule_negative.tcl
	tclsh checks/outline_rule_negative.tcl

# pins of the kept edges, the same in both routed revisions
check-kept-pins: $(BUILD)/layout/base/8_final.def $(BUILD)/layout/reduced/8_final.def
	tclsh checks/kept_pins.tcl $^

# outline from the synthesized netlist, for the values in flow/floorplan.tcl
layout-outline: $(SYNTH_NETLIST)
	LAYOUT_REVISION=base LAYOUT_BUILD=$(BUILD)/layout/base LAYOUT_NETLIST=$(SYNTH_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
	LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) $(PNR_RUN) flow/outline.tcl \
	    | grep '^outline:'

# targets that the top Makefile reads
PLACE_TARGET := place-ci
PLACED_DEF := $(BUILD)/layout/base/2_global_place.def
PLACED_NETLIST := $(BUILD)/layout/base/2_global_place.v
FLOORPLAN_CHECK := check-floorplan
FINAL_TARGETS := $(foreach revision,$(LAYOUT_REVISIONS),$(BUILD)/layout/$(revision)/8_final.def \
    $(BUILD)/layout/$(revision)/$(TOP).gds)
OWN_CHECKS += $(foreach revision,$(LAYOUT_REVISIONS),check-layout-$(revision)) \
    $(if $(filter reduced,$(LAYOUT_REVISIONS)),check-kept-pins)
