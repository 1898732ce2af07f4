# ROUTED DATABASE CHECKS
# Each check reads the routed database in ROUTED_DIR and passes only on its
# own last line. PARASITICS=global times a database that has no extraction
# yet from its global routes, as an estimate.
ROUTED_DIR ?= build/flow
EQUIV_REPORT ?= build/signoff/lfnst/report.json
PARASITICS ?= spef
CHECKS_DIR ?= build/checks
ROUTED_CHECKS = vt_mix stage_balance clones clone_equiv port_clocks
routed_target = check-$(subst _,-,$(1))

.PHONY: check-routed $(foreach check,$(ROUTED_CHECKS),$(call routed_target,$(check)))

define routed_check
$(call routed_target,$(1)):
	mkdir -p $(CHECKS_DIR)
	ROUTED_DIR=$(ROUTED_DIR) EQUIV_REPORT=$(EQUIV_REPORT) PARASITICS=$(PARASITICS) CHECKS_DIR=$(CHECKS_DIR) \
	  openroad -no_init -threads 4 -exit tests/routed/$(1).tcl 2>&1 | tee $(CHECKS_DIR)/$(1).log
	tail -n 1 $(CHECKS_DIR)/$(1).log | grep -q ' PASS$$$$'
endef
$(foreach check,$(ROUTED_CHECKS),$(eval $(call routed_check,$(check))))

check-routed: $(foreach check,$(ROUTED_CHECKS),$(call routed_target,$(check)))

# Short excerpts of the stage-balance and clone reports for the record of
# run RUN, written into runs/.
RUN ?=
.PHONY: excerpts
excerpts:
	test -n "$(RUN)" || { echo "EXCERPTS FAIL name the run: make excerpts RUN=<name>"; exit 1; }
	python3 tests/routed/excerpts.py $(CHECKS_DIR) $(RUN) runs
