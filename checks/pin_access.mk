PIN_ACCESS_DIR := $(CHECK_DIR)/pin_access
PIN_ACCESS_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
PIN_ACCESS_THREADS ?= $(LAYOUT_THREADS)
PIN_ACCESS_SECONDS := 600

# a top around one abstract, routed and judged, as a shell fragment that leaves routed=0 or 1 and passed=0 or 1:
# $(1) abstract, $(2) work folder
define pin_access_run
rm -rf $(2); mkdir -p $(2); \
routed=1; passed=1; \
PIN_ACCESS_TOP=$(TOP) PIN_ACCESS_LEF=$(1) PIN_ACCESS_WORK=$(2) PIN_ACCESS_THREADS=$(PIN_ACCESS_THREADS) \
    timeout $(PIN_ACCESS_SECONDS) openroad -no_splash -exit checks/pin_access.tcl > $(2)/route.log 2>&1 || routed=0; \
grep -E '^pin access: die|^\[ERROR|^Error' $(2)/route.log; \
python3 checks/pin_access.py --tech $(PIN_ACCESS_TECH) --abstract $(1) --def $(2)/routed.def \
    --drc $(2)/route_drc.rpt --log $(2)/route.log > $(2)/verdict.log 2>&1 || passed=0; \
head -n 20 $(2)/verdict.log
endef

.PHONY: check-pin-access check-pin-access-negative

# the revisions are listed in the Makefile after this fragment is read, so they are taken in the recipe
check-pin-access:
	@failed=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	    $(MAKE) --no-print-directory check-pin-access-$$revision || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "PIN ACCESS FAIL: $$failed of $(words $(HANDOFF_REVISIONS)) revisions"; exit 1; }
	@echo "PIN ACCESS PASS: $(HANDOFF_REVISIONS)"

check-pin-access-%: checks/pin_access.tcl checks/pin_access.py FORCE
	@echo "== pin access of $*"
	@test -f $(HANDOFF_DIR)/$*/$(TOP).lef || { echo "FAIL: no abstract $(HANDOFF_DIR)/$*/$(TOP).lef"; exit 1; }
	@$(call pin_access_run,$(HANDOFF_DIR)/$*/$(TOP).lef,$(PIN_ACCESS_DIR)/$*); \
	test $$routed -eq 1 -a $$passed -eq 1

# two faults on the base revision, each of which must fail for itself: an obstruction 0.3 um wider than the shape of
# clk on its layer in a copy of the abstract, which leaves the router no way onto that pin, and the wire of
# hit_mark taken out of a copy of the routed DEF, which the count must miss
PIN_ACCESS_COVERED := clk
PIN_ACCESS_OPEN := hit_mark
PIN_ACCESS_NEGATIVE := $(PIN_ACCESS_DIR)/negative

check-pin-access-negative: checks/pin_access.tcl checks/pin_access.py checks/pin_access_cover.py
	@$(MAKE) --no-print-directory check-pin-access-base
	rm -rf $(PIN_ACCESS_NEGATIVE)
	mkdir -p $(PIN_ACCESS_NEGATIVE)
	python3 checks/pin_access_cover.py $(HANDOFF_DIR)/base/$(TOP).lef $(PIN_ACCESS_NEGATIVE)/$(TOP).lef \
	    --pin $(PIN_ACCESS_COVERED) --margin 0.3
	@$(call pin_access_run,$(PIN_ACCESS_NEGATIVE)/$(TOP).lef,$(PIN_ACCESS_NEGATIVE)/covered); \
	test $$passed -eq 0 || { echo "FAIL: pin access passed an abstract with $(PIN_ACCESS_COVERED) covered"; exit 1; }
	grep -qx 'pin access: FAIL pin $(PIN_ACCESS_COVERED) has no access point for the router' \
	    $(PIN_ACCESS_NEGATIVE)/covered/verdict.log
	test $$(grep -c 'has no access point' $(PIN_ACCESS_NEGATIVE)/covered/verdict.log) -eq 1
	awk -v net='$(PIN_ACCESS_OPEN)' '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	    nets && $$1 == "-" && $$2 == net && !/;[[:space:]]*$$/ { skip = 1; print; next } \
	    skip && /;[[:space:]]*$$/ { print "      ;"; skip = 0; next } !skip' \
	    $(PIN_ACCESS_DIR)/base/routed.def > $(PIN_ACCESS_NEGATIVE)/open.def
	! cmp -s $(PIN_ACCESS_DIR)/base/routed.def $(PIN_ACCESS_NEGATIVE)/open.def
	! python3 checks/pin_access.py --tech $(PIN_ACCESS_TECH) --abstract $(HANDOFF_DIR)/base/$(TOP).lef \
	    --def $(PIN_ACCESS_NEGATIVE)/open.def --drc $(PIN_ACCESS_DIR)/base/route_drc.rpt \
	    --log $(PIN_ACCESS_DIR)/base/route.log > $(PIN_ACCESS_NEGATIVE)/open.log 2>&1
	head -n 5 $(PIN_ACCESS_NEGATIVE)/open.log
	awk '/^pin access: (PASS|FAIL) [0-9]+ of [0-9]+ pins/ { found = 1; good = ($$4 == $$6 - 1) } \
	    END { exit !(found && good) }' $(PIN_ACCESS_NEGATIVE)/open.log
	grep -qx 'pin access: FAIL not routed: $(PIN_ACCESS_OPEN)' $(PIN_ACCESS_NEGATIVE)/open.log
	@echo "PIN ACCESS NEGATIVE PASS: the router found no access to $(PIN_ACCESS_COVERED) under an obstruction, and the count missed $(PIN_ACCESS_OPEN) without its wire"
