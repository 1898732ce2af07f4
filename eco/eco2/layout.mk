# RELEASE 2.1: METAL-ONLY ECO ON LFNST_X8
# The stages run with LEVEL=x8, so that they start from lfnst_x8's final
# database and its stage key. The edit takes spare cells into use in place;
# the changed nets are routed with release 1.1's scratch-design method
# (eco/eco1/route.sh), which holds every other net's wires.
ECO2_FLOW = build/eco2/flow
ECO2_STAGES = edit route final gds views

ifeq ($(LEVEL),x8)
ECO2_STAMPS = $(ECO2_FLOW)/stamps
ECO2_MINUTES = $(ECO2_FLOW)/reports/minutes.txt
ECO2_ENV = FLOW_DIR=$(FLOW_DIR) ECO2_FLOW=$(ECO2_FLOW) ECO1_FLOW=$(ECO2_FLOW) FLOW_HOME=$(FLOW_HOME)
ECO2_ROUTE_SCRIPTS = eco/eco1/route.sh eco/eco1/hold.py eco/eco1/route.tcl eco/eco1/splice.py eco/eco1/markers.tcl \
  eco/eco1/keepouts.py eco/eco1/patch.py
KEY_eco2_edit := $(call key,eco/eco2/edit.tcl flow/spare_cells.tcl $(BACKEND) $(SDC),$(KEY_finish))
KEY_eco2_route := $(call key,$(ECO2_ROUTE_SCRIPTS),$(KEY_eco2_edit))
KEY_eco2_final := $(call key,eco/eco2/finish.tcl eco/eco1/wire_changes.py $(BACKEND) $(SDC),$(KEY_eco2_route))
KEY_eco2_gds := $(call key,flow/backend.mk eco/eco2/layout.mk,$(KEY_eco2_final))
KEY_eco2_views := $(call key,flow/views.tcl flow/view_constraints.tcl flow/liberty.tcl flow/lfnst_views.sdc flow/lfnst_func.sdc \
  flow/lfnst_shift.sdc $(BACKEND) $(SDC),$(KEY_eco2_final))
eco2_stamp = $(ECO2_STAMPS)/$(1).$(KEY_eco2_$(1))
eco2_minutes = echo "$(1) $$(( ($$(date +%s) - $$start + 30) / 60 )) min" >> $(ECO2_MINUTES)

.PHONY: $(addprefix eco2-,$(ECO2_STAGES))
$(foreach stage,$(ECO2_STAGES),$(eval eco2-$(stage): $(call eco2_stamp,$(stage))))

$(call eco2_stamp,edit): | $(call stamp,finish)
	rm -rf $(ECO2_FLOW)
	mkdir -p $(ECO2_FLOW)/logs $(ECO2_FLOW)/reports $(ECO2_STAMPS)
	start=$$(date +%s); \
	$(ECO2_ENV) $(OPENROAD) eco/eco2/edit.tcl 2>&1 | tee $(ECO2_FLOW)/logs/edit.log && \
	$(call eco2_minutes,edit)
	touch $@

# Only the changed nets are routed, in a scratch design in which every
# other net is special wiring. The route holds the route lock, like the
# detailed routes of the other levels.
$(call eco2_stamp,route): | $(call eco2_stamp,edit)
	rm -f $(ECO2_STAMPS)/route.*
	start=$$(date +%s); \
	$(ECO2_ENV) OPENROAD='$(OPENROAD)' ECO1_LEFS='$(ECO1_LEFS)' flock $(ROUTE_LOCK) bash eco/eco1/route.sh \
	  2>&1 | tee $(ECO2_FLOW)/logs/route.log && \
	$(call eco2_minutes,route)
	touch $@

$(call eco2_stamp,final): | $(call eco2_stamp,route)
	rm -f $(ECO2_STAMPS)/final.*
	start=$$(date +%s); \
	$(ECO2_ENV) $(OPENROAD) eco/eco2/finish.tcl 2>&1 | tee $(ECO2_FLOW)/logs/finish.log && \
	python3 eco/eco1/wire_changes.py $(FLOW_DIR)/final.def $(ECO2_FLOW)/final.def $(ECO2_FLOW)/route_nets.txt \
	  2>&1 | tee $(ECO2_FLOW)/reports/wire_changes.txt && \
	$(call eco2_minutes,final)
	touch $@

# GDS AND VIEWS
# The same steps as lfnst_x8's, on the ECO's folder.
$(call eco2_stamp,gds): | $(call eco2_stamp,final)
	rm -f $(ECO2_STAMPS)/gds.*
	start=$$(date +%s); \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO2_FLOW)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(ECO2_FLOW) && \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(LFNST_TOP) -rd in_def=$(ECO2_FLOW)/final.def \
	  -rd in_files='$(STREAM_GDS)' -rd seal_file= -rd layer_map= -rd tech_file=$(ECO2_FLOW)/klayout.lyt \
	  -rd out_file=$(ECO2_FLOW)/final.gds -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO2_FLOW)/logs/gds.log && \
	$(PYTHON_EXE) -c '$(VIA_CHECK)' $(ECO2_FLOW)/final.gds $(VIA_LAYERS) 2>&1 | tee -a $(ECO2_FLOW)/logs/gds.log && \
	$(call eco2_minutes,gds)
	touch $@

ECO2_VIEWS = $(ECO2_FLOW)/views
$(call eco2_stamp,views): | $(call eco2_stamp,final)
	rm -f $(ECO2_STAMPS)/views.*
	mkdir -p $(ECO2_VIEWS)
	start=$$(date +%s); \
	FLOW_DIR=$(ECO2_FLOW) VIEWS_DIR=$(ECO2_VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO2_FLOW)/logs/views.log && \
	for mode in func shift; do \
	  FLOW_DIR=$(ECO2_FLOW) VIEWS_DIR=$(ECO2_VIEWS) VIEW_MODE=$$mode $(OPENROAD) flow/view_constraints.tcl 2>&1 \
	    | tee $(ECO2_FLOW)/logs/constraints_$$mode.log || exit 1; \
	done && \
	for corner in ss ff; do \
	  FLOW_DIR=$(ECO2_FLOW) VIEWS_DIR=$(ECO2_VIEWS) VIEW_CORNER=$$corner $(OPENROAD) flow/liberty.tcl 2>&1 \
	    | tee $(ECO2_FLOW)/logs/liberty_$$corner.log || exit 1; \
	done && \
	$(call eco2_minutes,views)
	touch $@

.PHONY: eco2-update-views
eco2-update-views: eco2-views
	mkdir -p views/x8_eco2
	cp $(ECO2_VIEWS)/$(LFNST_TOP)_ss.lib $(ECO2_VIEWS)/$(LFNST_TOP)_ff.lib views/x8_eco2/
	cmp -s $(ECO2_VIEWS)/$(LFNST_TOP).lef views/x8/$(LFNST_TOP).lef || cp $(ECO2_VIEWS)/$(LFNST_TOP).lef views/x8_eco2/

else
.PHONY: $(addprefix eco2-,$(ECO2_STAGES)) eco2-update-views
$(addprefix eco2-,$(ECO2_STAGES)) eco2-update-views: x8-src
	$(MAKE) --no-print-directory LEVEL=x8 THREADS=$(X8_THREADS) $@
endif

# OWN CHECKS OF RELEASE 2.1
# lfnst_x8's checks on the ECO's database, netlist and views. The spare-cell
# check knows the cells that the edit took into use. The chains keep their
# flops and order, so the scan shift reads lfnst_x8's chain file. None of
# these rebuilds a stage.
ECO2_CHECKS_DIR = build/eco2/checks
ECO2_ROUTED = ROUTED_DIR=$(ECO2_FLOW) CHECKS_DIR=$(ECO2_CHECKS_DIR) EQUIV_REPORT=build/signoff/lfnst_x8_eco2/report.json
ECO2_OWN_CHECKS = $(ECO2_OWN_CHECKS_FUNCTION) eco2-check-routed-floorplan $(foreach check,$(ROUTED_CHECKS),eco2-$(call routed_target,$(check))) \
  eco2-check-views eco2-scan-sim-final eco2-check-masks eco2-check-abstract eco2-report

.PHONY: eco2-check-routed-floorplan eco2-check-views eco2-scan-sim-final eco2-check-masks eco2-check-abstract
eco2-check-routed-floorplan:
	mkdir -p $(ECO2_CHECKS_DIR)
	$(MAKE) --no-print-directory LEVEL=x8 check-routed-floorplan-only ROUTED_ODB=$(ECO2_FLOW)/final.odb \
	  LFNST_SPARE_USED=$(ECO2_FLOW)/spares_used.txt CHECK_ROUTED_LOG=$(ECO2_CHECKS_DIR)/check_routed.log

$(foreach check,$(ROUTED_CHECKS),eco2-$(call routed_target,$(check))):
	$(MAKE) --no-print-directory LEVEL=x8 $(patsubst eco2-%,%,$@) $(ECO2_ROUTED)

eco2-check-views:
	$(MAKE) --no-print-directory LEVEL=x8 check-views FLOW_DIR=$(ECO2_FLOW) CHECKS_DIR=$(ECO2_CHECKS_DIR)

eco2-scan-sim-final:
	$(MAKE) --no-print-directory LEVEL=x8 scan-sim SCAN_ODB=$(ECO2_FLOW)/final.odb SCAN_CHAINS=build/x8/flow/scan_chains_cts.txt \
	  SCAN_DIR=build/eco2/scan_final

# MASKS AND ABSTRACT
# The GDS layers whose merged shapes differ from release 2.0's are the
# masks that the revision cuts, and no base layer may be among them. The
# abstract must stay release 2.0's LEF.
eco2-check-masks:
	mkdir -p $(ECO2_CHECKS_DIR)
	$(PYTHON_EXE) eco/eco2/revision.py masks build/x8/flow/final.gds $(ECO2_FLOW)/final.gds \
	  --layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp 2>&1 | tee $(ECO2_CHECKS_DIR)/masks.log

eco2-check-abstract:
	mkdir -p $(ECO2_CHECKS_DIR)
	python3 eco/eco2/revision.py abstract views/x8/lfnst_x8.lef $(ECO2_FLOW)/views/lfnst_x8.lef 2>&1 \
	  | tee $(ECO2_CHECKS_DIR)/abstract.log

# SIGN-OFF OF RELEASE 2.1 ALONE
# The fault entry base_layer_changed compares with release 2.0's GDS.
.PHONY: eco2-signoff
eco2-signoff: eco2-src eco2-synth x8-gds eco2-gds eco2-views
	signoff run signoff/lfnst_x8_eco2.toml -j $(X8_THREADS) $(SIGNOFF_ARGS)

# The routed picture of release 2.1 marks the spare cells in use. It is
# drawn by this target and committed.
.PHONY: eco2-route-image
eco2-route-image:
	FLOW_DIR=$(ECO2_FLOW) IMAGE=runs/x8-eco2-route.png SPARES_USED=$(ECO2_FLOW)/spares_used.txt \
	  openroad -no_init -exit -python flow/route_image.py

# The spare cells in use by cluster, the nets routed again with their
# lengths, and the longest new net with its repeaters.
.PHONY: eco2-report
eco2-report:
	mkdir -p $(ECO2_CHECKS_DIR)
	openroad -no_init -exit -python eco/eco2/report.py $(ECO2_FLOW)/final.odb $(ECO2_FLOW)/spares_used.txt \
	  $(ECO2_FLOW)/route_nets.txt build/x8/flow/final.odb 2>&1 | tee $(ECO2_CHECKS_DIR)/report.txt
	grep -q '^REPORT longest new net' $(ECO2_CHECKS_DIR)/report.txt
