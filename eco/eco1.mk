# RELEASE 1.1: THE DC-ONLY RULE (ECO 1)
# Release 1.0's files stay as they are. The patches in eco/eco1 are applied to
# a copy under build/eco1/src, which the ECO's bench, synthesis and checks read.
ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED = rtl model tb tests/cases tests/xprop tests/formal
KEY_eco1_src := $(call key,$(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),eco1)
ECO1_SRC_STAMP = $(ECO1_DIR)/src.$(KEY_eco1_src)

.PHONY: eco1-src
eco1-src: $(ECO1_SRC_STAMP)

$(ECO1_SRC_STAMP):
	rm -rf $(ECO1_SRC) $(ECO1_DIR)/src.*
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl model tb $(ECO1_SRC)/
	cp -r tests/cases tests/xprop tests/formal $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

# FOUR-STATE RUN OF THE PATCHED RTL
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))

.PHONY: eco1-xprop
eco1-xprop: eco1-src
	$(MAKE) --no-print-directory xprop XPROP_RTL='$(ECO1_RTL)' XPROP_DIR=$(ECO1_DIR)/xprop

# SYNTHESIS OF THE PATCHED RTL
# The frozen settings, with only the source list changed. This netlist is
# files.synth of lfnst_eco1 and serves the equivalence proof alone.
ECO1_FLOW = $(ECO1_DIR)/flow
ECO1_SYNTH_NETLIST = $(ECO1_FLOW)/results/asap7/lfnst/base/1_2_yosys.v
KEY_eco1_synth := $(call key,flow/config.mk flow/synth_hierarchy.tcl,$(KEY_eco1_src) $(DONT_USE))
ECO1_SYNTH_STAMP = $(ECO1_DIR)/synth.$(KEY_eco1_synth)

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH_STAMP)

$(ECO1_SYNTH_STAMP): | $(ECO1_SRC_STAMP)
	rm -f $(ECO1_DIR)/synth.*
	$(ORFS) WORK_HOME=$(ECO1_FLOW) VERILOG_FILES='$(abspath $(ECO1_RTL))' clean_synth
	$(ORFS) WORK_HOME=$(ECO1_FLOW) VERILOG_FILES='$(abspath $(ECO1_RTL))' synth
	touch $@

# LAYOUT ECO
# The edit works in place on release 1.0's final database. The changed nets
# are routed in a scratch design from the DEF, in which every other net is
# special wiring, and their wires are spliced back into the edited database.
ECO1_STAMPS = $(ECO1_FLOW)/stamps
ECO1_ENV = FLOW_DIR=$(FLOW_DIR) ECO1_FLOW=$(ECO1_FLOW) FLOW_HOME=$(FLOW_HOME)
ECO1_MINUTES = $(ECO1_FLOW)/reports/minutes.txt
ECO1_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
KEY_eco1_edit := $(call key,eco/eco1/edit.tcl eco/eco1/lower_nets.py $(BACKEND) $(SDC),$(KEY_finish))
KEY_eco1_route := $(call key,eco/eco1/route.sh eco/eco1/hold.py eco/eco1/route.tcl eco/eco1/splice.py eco/eco1/markers.tcl eco/eco1/keepouts.py eco/eco1/patch.py,$(KEY_eco1_edit))
KEY_eco1_finish := $(call key,eco/eco1/finish.tcl eco/eco1/wire_changes.py $(BACKEND) $(SDC),$(KEY_eco1_route))
KEY_eco1_gds := $(call key,flow/backend.mk eco/eco1.mk,$(KEY_eco1_finish))
KEY_eco1_views := $(call key,flow/views.tcl flow/view_constraints.tcl flow/liberty.tcl flow/lfnst_views.sdc flow/lfnst_func.sdc flow/lfnst_shift.sdc $(BACKEND) $(SDC),$(KEY_eco1_finish))
eco1_stamp = $(ECO1_STAMPS)/$(1).$(KEY_eco1_$(1))
minutes = echo "$(1) $$(( ($$(date +%s) - $$start + 30) / 60 )) min" >> $(ECO1_MINUTES)

.PHONY: eco1-edit eco1-route eco1-final eco1-gds eco1-views
eco1-edit: $(call eco1_stamp,edit)
eco1-route: $(call eco1_stamp,route)
eco1-final: $(call eco1_stamp,finish)
eco1-gds: $(call eco1_stamp,gds)
eco1-views: $(call eco1_stamp,views)

$(call eco1_stamp,edit): | $(call stamp,finish)
	mkdir -p $(ECO1_FLOW)/logs $(ECO1_FLOW)/reports $(ECO1_STAMPS)
	rm -f $(ECO1_MINUTES)
	start=$$(date +%s); \
	$(ECO1_ENV) $(OPENROAD) eco/eco1/edit.tcl 2>&1 | tee $(ECO1_FLOW)/logs/edit.log && \
	$(call minutes,edit)
	rm -f $(ECO1_STAMPS)/edit.*
	touch $@

# The route runs in rounds (eco/eco1/route.sh): the router's markers that
# the splice adds between a routed and a held net become keep-outs of the
# next round's scratch design.
$(call eco1_stamp,route): | $(call eco1_stamp,edit)
	start=$$(date +%s); \
	$(ECO1_ENV) OPENROAD='$(OPENROAD)' ECO1_LEFS='$(ECO1_LEFS)' bash eco/eco1/route.sh && \
	$(call minutes,route)
	rm -f $(ECO1_STAMPS)/route.*
	touch $@

$(call eco1_stamp,finish): | $(call eco1_stamp,route)
	start=$$(date +%s); \
	$(ECO1_ENV) $(OPENROAD) eco/eco1/finish.tcl 2>&1 | tee $(ECO1_FLOW)/logs/finish.log && \
	python3 eco/eco1/wire_changes.py $(FLOW_DIR)/final.def $(ECO1_FLOW)/final.def $(ECO1_FLOW)/route_nets.txt \
	  2>&1 | tee $(ECO1_FLOW)/reports/wire_changes.txt && \
	$(call minutes,finish)
	rm -f $(ECO1_STAMPS)/finish.*
	touch $@

# GDS AND VIEWS OF RELEASE 1.1
# The same steps as release 1.0's, on the ECO's folder.
$(call eco1_stamp,gds): | $(call eco1_stamp,finish)
	start=$$(date +%s); \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO1_FLOW)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(ECO1_FLOW) && \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=lfnst -rd in_def=$(ECO1_FLOW)/final.def \
	  -rd in_files='$(STREAM_GDS)' -rd seal_file= -rd layer_map= -rd tech_file=$(ECO1_FLOW)/klayout.lyt \
	  -rd out_file=$(ECO1_FLOW)/final.gds -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1_FLOW)/logs/gds.log && \
	$(PYTHON_EXE) -c '$(VIA_CHECK)' $(ECO1_FLOW)/final.gds $(VIA_LAYERS) 2>&1 | tee -a $(ECO1_FLOW)/logs/gds.log && \
	$(call minutes,gds)
	rm -f $(ECO1_STAMPS)/gds.*
	touch $@

ECO1_VIEWS = $(ECO1_FLOW)/views
$(call eco1_stamp,views): | $(call eco1_stamp,finish)
	mkdir -p $(ECO1_VIEWS)
	start=$$(date +%s); \
	FLOW_DIR=$(ECO1_FLOW) VIEWS_DIR=$(ECO1_VIEWS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO1_FLOW)/logs/views.log && \
	for mode in func shift; do \
	  FLOW_DIR=$(ECO1_FLOW) VIEWS_DIR=$(ECO1_VIEWS) VIEW_MODE=$$mode $(OPENROAD) flow/view_constraints.tcl 2>&1 | tee $(ECO1_FLOW)/logs/constraints_$$mode.log || exit 1; \
	done && \
	for corner in ss ff; do \
	  FLOW_DIR=$(ECO1_FLOW) VIEWS_DIR=$(ECO1_VIEWS) VIEW_CORNER=$$corner $(OPENROAD) flow/liberty.tcl 2>&1 | tee $(ECO1_FLOW)/logs/liberty_$$corner.log || exit 1; \
	done && \
	$(call minutes,views)
	rm -f $(ECO1_STAMPS)/views.*
	touch $@

.PHONY: eco1-update-views
eco1-update-views: eco1-views
	mkdir -p views/eco1
	cp $(ECO1_VIEWS)/lfnst.lef $(ECO1_VIEWS)/lfnst_ss.lib $(ECO1_VIEWS)/lfnst_ff.lib views/eco1/

# The edit against release 1.0's netlist, with the compare gated by the
# flag, by simulation of both on random register states.
.PHONY: eco1-lower-check
eco1-lower-check:
	python3 eco/eco1/lower_nets.py check $(ECO1_FLOW)/start.v $(ECO1_FLOW)/edit.v

# OWN CHECKS OF RELEASE 1.1
# The checks of release 1.0, on the ECO's database, netlist and views.
ECO1_CHECKS_DIR = $(ECO1_DIR)/checks
ECO1_ROUTED = ROUTED_DIR=$(ECO1_FLOW) CHECKS_DIR=$(ECO1_CHECKS_DIR) EQUIV_REPORT=build/signoff/lfnst_eco1/report.json
ECO1_OWN_CHECKS = eco1-xprop eco1-short-test eco1-check-routed-floorplan $(foreach check,$(ROUTED_CHECKS),eco1-$(call routed_target,$(check))) \
  eco1-check-views eco1-scan-sim-final eco1-lower-check

.PHONY: eco1-check-routed-floorplan eco1-check-views eco1-scan-sim-final
eco1-check-routed-floorplan:
	mkdir -p $(ECO1_CHECKS_DIR)
	CHECKED_STAGE=routed CHECKED_ODB=$(ECO1_FLOW)/final.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(ECO1_CHECKS_DIR)/check_routed.log

$(foreach check,$(ROUTED_CHECKS),eco1-$(call routed_target,$(check))):
	$(MAKE) --no-print-directory $(patsubst eco1-%,%,$@) $(ECO1_ROUTED)

eco1-check-views:
	$(MAKE) --no-print-directory check-views FLOW_DIR=$(ECO1_FLOW) CHECKS_DIR=$(ECO1_CHECKS_DIR)

eco1-scan-sim-final:
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(ECO1_FLOW)/final.odb SCAN_CHAINS=$(ECO1_FLOW)/scan_chains.txt \
	  SCAN_DIR=$(ECO1_DIR)/scan_final

# SIGN-OFF OF RELEASE 1.1
# The patched copy, its synthesis and the ECO's layout, then sign-off.
.PHONY: eco1 eco1-signoff
eco1: eco1-src eco1-synth eco1-gds eco1-views

eco1-signoff: eco1
	signoff run signoff/lfnst_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS)

# BENCH OF RELEASE 1.1 IN CI
.PHONY: eco1-bench-check eco1-model-test
eco1-model-test: eco1-src
	cd $(ECO1_SRC) && python3 model/test_model.py
	rm -rf $(ECO1_DIR)/cases_check
	cd $(ECO1_SRC) && python3 model/generate.py --out ../cases_check && diff -r ../cases_check tests/cases

eco1-bench-check: eco1-src eco1-model-test eco1-xprop
	signoff run signoff/lfnst_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco1-bench -j 4
