# HAND-OFF VIEWS AGAINST THE ROUTED BLOCK
# The views in VIEWS_DIR are held to the routed database, DEF and GDS in
# FLOW_DIR. Every step runs, and the check passes only when each one ends on
# its own PASS line. Outputs carry the specification's 5 fF port load.
VIEWS_CHECK_DIR = $(CHECKS_DIR)/views
VIEWS_PORT_LOAD = 5
VIEWS_ENV = FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) CHECKS_DIR=$(VIEWS_CHECK_DIR) PORT_LOAD=$(VIEWS_PORT_LOAD)
passed = tail -n 1 $(VIEWS_CHECK_DIR)/$(1).log | grep -q ' PASS$$'

.PHONY: check-views

check-views:
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	status=0; \
	$(VIEWS_ENV) openroad -no_init -threads 4 -exit tests/views/lef.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/lef.log; \
	$(call passed,lef) || status=1; \
	python3 tests/views/files.py --top $(LFNST_TOP) --lef $(VIEWS_DIR)/$(LFNST_TOP).lef \
	  --liberty $(VIEWS_DIR)/$(LFNST_TOP)_ss.lib $(VIEWS_DIR)/$(LFNST_TOP)_ff.lib --netlist $(VIEWS_DIR)/$(LFNST_TOP).v \
	  --gds $(FLOW_DIR)/final.gds --def $(FLOW_DIR)/final.def --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  2>&1 | tee $(VIEWS_CHECK_DIR)/files.log; \
	$(call passed,files) || status=1; \
	for corner in ss ff; do \
	  $(VIEWS_ENV) VIEW_CORNER=$$corner sta -no_init -exit tests/views/model.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/model_$$corner.log; \
	  $(VIEWS_ENV) VIEW_CORNER=$$corner openroad -no_init -threads 4 -exit tests/views/flat.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/timing_$$corner.log; \
	  $(call passed,timing_$$corner) || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "VIEWS PASS"; else echo "VIEWS FAIL"; fi; \
	exit $$status
