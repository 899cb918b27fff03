# the bench in the four-state simulator, with the runs and pass rule of tb/bench.mk
FOUR_STATE_DIR = $(BENCH_DIR)/four_state
FOUR_STATE_SIM = poppy sim --timescale 1ns/1ps +define+FUNCTIONAL --threads 1 --seed 1 \
                 --cache $(FOUR_STATE_DIR)/cache --top $(BENCH_TOP) $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS)

.PHONY: bench-four-state

bench-four-state:
	@test -n "$(BENCH_PLUSARGS)" || { echo "design.json lists no bench runs"; exit 1; }
	@mkdir -p $(FOUR_STATE_DIR)
	@failed=0; \
	for entry in $(BENCH_PLUSARGS); do \
	    plusargs="$${entry//,/ }"; \
	    log=$(FOUR_STATE_DIR)/$$(echo "$${entry//+/}" | tr '=,/' '-__').log; \
	    $(call bench_run,$(FOUR_STATE_SIM),$$plusargs,$$log); \
	done; \
	test $$failed -eq 0

# the project's own scan shift and reset checks: $(1) top, $(2) sources, $(3) work folder. The cell models run
# without their timing, so a netlist runs in zero delay from unknown.
check_sim = poppy sim --timescale 1ns/1ps +define+FUNCTIONAL -nospecify --threads 1 --seed 1 --cache $(3)/cache \
            --top $(1) $(2)
