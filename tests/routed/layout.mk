# ROUTED LAYOUT
# The floorplan and scan checks run again on the final database, with the
# wires judged layer by layer. check-routed also gathers the other checks of
# the routed block, so the fault entry calls this one by its own name.
ROUTED_ODB = $(FLOW_DIR)/final.odb

.PHONY: check-routed check-routed-floorplan

check-routed: check-routed-floorplan

check-routed-floorplan: final
	mkdir -p $(FLOW_DIR)/logs
	CHECKED_STAGE=routed CHECKED_ODB=$(ROUTED_ODB) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_routed.log

# The same check on a database that no stage of this level builds, such as
# a metal-only change's, which names the spare cells that it took into use
# in LFNST_SPARE_USED.
.PHONY: check-routed-floorplan-only
check-routed-floorplan-only:
	$(if $(LFNST_SPARE_USED),LFNST_SPARE_USED=$(LFNST_SPARE_USED)) CHECKED_STAGE=routed CHECKED_ODB=$(ROUTED_ODB) \
	  $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(CHECK_ROUTED_LOG)
