SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR = build/flow
STAMPS = $(FLOW_DIR)/stamps
THREADS = 8
OPENROAD = openroad -no_init -threads $(THREADS) -exit

# The platform overwrites DONT_USE_CELLS from a design's config.mk, so the
# list is given on make's command line. DFFHQx4 has no scan twin. ORFS runs
# without jobs of its own, since under make -j its synthesis rule can run
# twice at once on the same files.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DESIGN_CONFIG = flow/config.mk
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(FLOW_DIR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

RTL := $(filter-out rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
SDC = flow/lfnst_flow.sdc flow/lfnst_environment.sdc flow/lfnst_ports_func.sdc
COMMON = flow/setup.tcl flow/checks.tcl flow/netlist.tcl flow/macros.tcl
SYNTH_KEYED = design.json $(RTL) flow/config.mk flow/synth_hierarchy.tcl
LEVEL_KEYED =

# LEVELS
# LEVEL=x8 builds the eight-lane derivative lfnst_x8 in build/x8 with the
# same stages, configured by x8/level.mk.
LEVEL ?= lfnst
LFNST_TOP = lfnst
COMMITTED_VIEWS = views
SIGNOFF_TOML = signoff/lfnst.toml
PLACE_IMAGE = runs/place.png
ROUTE_IMAGE = runs/route.png
ifeq ($(LEVEL),x8)
include x8/level.mk
endif

# STAGE KEYS
# A stage reruns when the hash of its own inputs and of the stage before it
# changes. Dates are not used, since a fresh checkout lays every file anew.
# Synthesis takes its period from ABC_CLOCK_PERIOD_IN_PS, so the constraints
# are keyed from placement on.
key = $(shell (echo '$(2)'; cat $(1)) | sha1sum | cut -c1-16)
KEY_synth := $(call key,$(SYNTH_KEYED),$(DONT_USE))
KEY_floorplan := $(call key,flow/floorplan.tcl flow/spare_cells.tcl flow/pin_order.txt $(COMMON) $(LEVEL_KEYED),$(KEY_synth))
KEY_grid := $(call key,flow/grid.tcl $(COMMON),$(KEY_floorplan))
KEY_scan := $(call key,flow/scan.tcl $(COMMON),$(KEY_grid))
KEY_place := $(call key,flow/place.tcl flow/spare.tcl flow/spare_cells.tcl $(COMMON) $(SDC) $(LEVEL_KEYED),$(KEY_scan))
KEY_clone := $(call key,flow/clone.tcl $(COMMON) $(SDC),$(KEY_place))
KEY_stitch := $(call key,flow/stitch.tcl $(COMMON) $(SDC),$(KEY_clone))
KEY_detail := $(call key,flow/detail.tcl $(COMMON) $(SDC),$(KEY_stitch))

STAGES = floorplan grid scan place clone stitch detail
stamp = $(STAMPS)/$(1).$(KEY_$(1))

.PHONY: synth $(STAGES) ci-flow early check-floorplan image route-image clean-flow

synth: $(call stamp,synth)
$(foreach stage,$(STAGES),$(eval $(stage): $(call stamp,$(stage))))

# SYNTHESIS
$(call stamp,synth):
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/synth.*
	touch $@

# OWN STAGES
# Each stage reads the database of the stage before it and writes its own.
define own_stage
$(call stamp,$(1)): | $(call stamp,$(2))
	mkdir -p $(FLOW_DIR)/logs
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
	rm -f $(STAMPS)/$(1).*
	touch $$@
endef
$(eval $(call own_stage,floorplan,synth))
$(eval $(call own_stage,grid,floorplan))
$(eval $(call own_stage,scan,grid))
$(eval $(call own_stage,place,scan))
$(eval $(call own_stage,clone,place))
$(eval $(call own_stage,stitch,clone))
$(eval $(call own_stage,detail,stitch))

# CHECKS
# CI runs the flow through global placement. The stages stop on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply.
ci-flow: place

EARLY_ODB = $(FLOW_DIR)/place.odb
early: place
	signoff run $(SIGNOFF_TOML) --early $(EARLY_ODB)

CHECKED_ODB = $(FLOW_DIR)/detail.odb
check-floorplan: detail
	mkdir -p $(FLOW_DIR)/logs
	CHECKED_ODB=$(CHECKED_ODB) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

# The placed picture is drawn by this target and committed.
image: detail
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/layout_image.py -rd def_file=$(FLOW_DIR)/detail.def -rd image=$(PLACE_IMAGE)

# The routed picture is drawn from the routed block by this target and committed.
# The script runs in OpenROAD's Python, which reads the database, and draws
# with KLayout's Python module.
route-image: final
	FLOW_DIR=$(FLOW_DIR) IMAGE=$(ROUTE_IMAGE) $(OPENROAD) -python flow/route_image.py

clean-flow:
	rm -rf $(FLOW_DIR)

# TESTS
# `make -j 3 ci` is the test command that CI runs. The flows of lfnst and
# lfnst_x8 through placement and the bench checks run side by side.
.PHONY: ci model-test bench-check

model-test:
	python3 model/test_model.py
	python3 model/generate.py --out build/cases
	diff -r build/cases tests/cases

bench-check:
	signoff run signoff/lfnst.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j 4

ci: x8-flow-checks ci-flow early check-floorplan model-test carry-proof xprop bench-check eco1-bench-check x8-bench-check \
  eco2-bench-check short-test eco1-short-test x8-short-test eco2-short-test

# The flow checks of one level in one make, so that they share its stages.
.PHONY: flow-checks
flow-checks: early check-floorplan

# FOUR-STATE AND SCAN SIMULATIONS
# Both read the kit's cell models from the platform in place. XPROP_RTL and
# SCAN_ODB can point at another copy of the design. The clock tree stage
# reorders the chains, so databases from it on take its chain file.
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
VERIF_DIR ?= build/verif
XPROP_RTL ?= $(RTL)
XPROP_DIR ?= $(VERIF_DIR)/xprop
SCAN_SCRIPT ?= tests/scan/scan_sim.py
SCAN_ODB ?= $(FLOW_DIR)/detail.odb
SCAN_DIR ?= $(VERIF_DIR)/scan
SCAN_CHAINS ?= $(dir $(SCAN_ODB))scan_chains.txt

.PHONY: xprop scan-sim carry-proof

# The carry-row bits that the RTL does not store are always zero (SAT proofs).
carry-proof:
	tests/formal/carry_rows.sh rtl $(VERIF_DIR)/formal

xprop:
	mkdir -p $(XPROP_DIR)
	iverilog -g2012 -o $(XPROP_DIR)/xprop.vvp -s lfnst_xprop_tb tests/xprop/lfnst_xprop_tb.sv \
	  tests/xprop/macros.v tests/xprop/icg_lvt.v $(XPROP_RTL) $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  > $(XPROP_DIR)/build.log 2>&1 || { cat $(XPROP_DIR)/build.log; exit 1; }
	vvp -n $(XPROP_DIR)/xprop.vvp 2>&1 | tee $(XPROP_DIR)/xprop.log
	grep -q '^XPROP PASS' $(XPROP_DIR)/xprop.log

scan-sim:
	mkdir -p $(SCAN_DIR)
	python3 $(SCAN_SCRIPT) $(SCAN_ODB) --chains $(SCAN_CHAINS) --out $(SCAN_DIR) 2>&1 | tee $(SCAN_DIR)/scan_sim.log

include flow/backend.mk
include flow/correlation.mk
include tests/routed/layout.mk
include tests/routed/routed.mk
include tests/views/views.mk
include eco/eco1.mk
include x8/x8.mk
include tests/short/short.mk
include eco/eco2.mk
include eco/eco2/layout.mk

# SIGN-OFF
# `make signoff` builds and signs off every level from this checkout. The
# eight-lane derivative lfnst_x8 builds in the background from the start,
# then its metal-only ECO to release 2.1 (lfnst_x8_eco2) beside lfnst_x8's
# sign-off, then release 2.1's sign-off and the own checks of both.
# Release 1.0 builds to GDS and its hand-off views and is signed off while
# the ECO of release 1.1 runs beside it on release 1.0's final database.
# Release 1.1 is signed off next, and then the project's own checks run on
# releases 1.0 and 1.1. The detailed routes and ECO routes take turns
# (flow/backend.mk), and so do the sign-off runs, since each one with
# --record writes runs/signoff.csv. It runs outside CI. Each check runs even
# when one before it has failed, and the target fails if any did.
# SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
FINAL_SCAN_DIR = $(VERIF_DIR)/scan_final
OWN_CHECKS = xprop short-test check-routed-floorplan check-vt-mix check-stage-balance check-clones check-clone-equiv check-port-clocks \
  check-views
ECO_THREADS = 4
X8_STAGES_LOG = build/x8_stages.log
SIGNOFF_LOCK = build/signoff.lock
SIGNOFF_RUN = flock $(SIGNOFF_LOCK) signoff run
minutes_since = $$(( ($$(date +%s) - $(1) + 30) / 60 ))

.PHONY: signoff scan-sim-final

scan-sim-final: final
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(FLOW_DIR)/final.odb SCAN_CHAINS=$(FLOW_DIR)/scan_chains_cts.txt \
	  SCAN_DIR=$(FINAL_SCAN_DIR)

signoff:
	mkdir -p build
	status=0; \
	begin=$$(date +%s); \
	{ status=0; \
	  $(MAKE) --no-print-directory eco2-src eco2-synth x8-gds x8-views > $(X8_STAGES_LOG) 2>&1 || status=1; \
	  echo "SIGNOFF lfnst_x8 stages: $(call minutes_since,$$begin) min, exit $$status" >> $(X8_STAGES_LOG); \
	  start=$$(date +%s); \
	  { $(MAKE) --no-print-directory eco2-gds eco2-views > build/eco2_stages.log 2>&1; code=$$?; \
	    echo "SIGNOFF release 2.1 stages: $(call minutes_since,$$start) min, exit $$code" >> build/eco2_stages.log; exit $$code; } & eco2=$$!; \
	  $(SIGNOFF_RUN) signoff/lfnst_x8.toml -j $(THREADS) $(SIGNOFF_ARGS) >> $(X8_STAGES_LOG) 2>&1 || status=1; \
	  echo "SIGNOFF lfnst_x8 beside the release 2.1 stages: $(call minutes_since,$$start) min" >> $(X8_STAGES_LOG); \
	  wait $$eco2 || status=1; \
	  cat build/eco2_stages.log >> $(X8_STAGES_LOG); \
	  echo "SIGNOFF release 2.1 stages and lfnst_x8 done: $(call minutes_since,$$start) min" >> $(X8_STAGES_LOG); \
	  start=$$(date +%s); \
	  $(SIGNOFF_RUN) signoff/lfnst_x8_eco2.toml -j $(THREADS) $(SIGNOFF_ARGS) >> $(X8_STAGES_LOG) 2>&1 || status=1; \
	  echo "SIGNOFF lfnst_x8_eco2: $(call minutes_since,$$start) min" >> $(X8_STAGES_LOG); \
	  start=$$(date +%s); \
	  for check in $(X8_OWN_CHECKS) $(ECO2_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check >> $(X8_STAGES_LOG) 2>&1 || { echo "OWN CHECK FAILED: $$check" >> $(X8_STAGES_LOG); status=1; }; \
	  done; \
	  echo "SIGNOFF own checks of lfnst_x8 and lfnst_x8_eco2: $(call minutes_since,$$start) min" >> $(X8_STAGES_LOG); \
	  exit $$status; } & x8=$$!; \
	$(MAKE) --no-print-directory gds views || status=1; \
	echo "SIGNOFF release 1.0 stages: $(call minutes_since,$$begin) min"; \
	start=$$(date +%s); \
	$(SIGNOFF_RUN) signoff/lfnst.toml -j $(THREADS) $(SIGNOFF_ARGS) > build/signoff_lfnst.log 2>&1 & lfnst=$$!; \
	$(MAKE) --no-print-directory eco1 THREADS=$(ECO_THREADS) || status=1; \
	wait $$lfnst || status=1; \
	cat build/signoff_lfnst.log; \
	echo "SIGNOFF lfnst and the ECO stages: $(call minutes_since,$$start) min"; \
	start=$$(date +%s); \
	$(SIGNOFF_RUN) signoff/lfnst_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	echo "SIGNOFF lfnst_eco1: $(call minutes_since,$$start) min"; \
	start=$$(date +%s); \
	for check in $(OWN_CHECKS) scan-sim-final $(ECO1_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAILED: $$check"; status=1; }; \
	done; \
	echo "SIGNOFF own checks of lfnst and lfnst_eco1: $(call minutes_since,$$start) min"; \
	start=$$(date +%s); \
	wait $$x8 || status=1; \
	cat $(X8_STAGES_LOG); \
	echo "SIGNOFF waited for lfnst_x8 and lfnst_x8_eco2: $(call minutes_since,$$start) min"; \
	echo "SIGNOFF all levels: $(call minutes_since,$$begin) min"; \
	exit $$status
