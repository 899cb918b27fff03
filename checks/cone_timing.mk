# setup of the cones that grow with NUM_SLOTS on the placed base layout, as in make DESIGN=hoopoe_cm5 cone-timing
CONE_DIR := $(CHECK_DIR)/cones

.PHONY: cone-timing
cone-timing: $(BUILD)/layout/base/3_place.odb checks/cone_timing.tcl
	@rm -rf $(CONE_DIR) && mkdir -p $(CONE_DIR)
	LAYOUT_REVISION=base LAYOUT_BUILD=$(BUILD)/layout/base LAYOUT_NETLIST=$(SYNTH_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
	LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_HOOKS=$(PNR_HOOKS) CONE_STAGE=3_place \
	CONE_DIR=$(CONE_DIR) $(PNR_RUN) checks/cone_timing.tcl > $(CONE_DIR)/session.log 2>&1 \
	    || { tail -20 $(CONE_DIR)/session.log; exit 1; }
	@grep '^cone:' $(CONE_DIR)/session.log
	@cat $(CONE_DIR)/cones.txt
