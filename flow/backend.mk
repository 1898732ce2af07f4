# BACKEND STAGES
# Included at the end of the root Makefile, whose stage keys, stamps and
# own_stage rule these follow.
BACKEND = flow/backend.tcl flow/checks.tcl
KEY_cts := $(call key,flow/cts.tcl flow/netlist.tcl $(BACKEND) $(SDC),$(KEY_detail))
KEY_route := $(call key,flow/route.tcl $(BACKEND) $(SDC),$(KEY_cts))
KEY_droute := $(call key,flow/droute.tcl $(BACKEND),$(KEY_route))
KEY_eco := $(call key,flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl $(BACKEND) $(SDC),$(KEY_droute))
KEY_finish := $(call key,flow/finish.tcl $(BACKEND) $(SDC),$(KEY_eco))
KEY_gds := $(call key,flow/backend.mk,$(KEY_finish))
KEY_views := $(call key,flow/backend.mk flow/views.tcl flow/view_constraints.tcl flow/liberty.tcl flow/lfnst_views.sdc flow/lfnst_func.sdc flow/lfnst_shift.sdc $(BACKEND) $(SDC),$(KEY_finish))

.PHONY: cts route droute eco final gds views

cts: $(call stamp,cts)
route: $(call stamp,route)
droute: $(call stamp,droute)
eco: $(call stamp,eco)
final: $(call stamp,finish)
gds: $(call stamp,gds)
views: $(call stamp,views)

$(eval $(call own_stage,cts,detail))
$(eval $(call own_stage,route,cts))

# DETAILED ROUTES TAKE TURNS
# Release 1.0 and lfnst_x8 build side by side in make signoff, and each
# detailed route peaks near 20 GB, so the routes hold a lock in turn.
ROUTE_LOCK = build/route.lock
$(call stamp,droute): | $(call stamp,route)
	mkdir -p $(FLOW_DIR)/logs
	FLOW_DIR=$(FLOW_DIR) flock $(ROUTE_LOCK) $(OPENROAD) flow/droute.tcl 2>&1 | tee $(FLOW_DIR)/logs/droute.log
	rm -f $(STAMPS)/droute.*
	touch $@
$(eval $(call own_stage,finish,eco))

# ECO
# Extraction in a session of its own, the repair and legalization, and the
# route of the changed nets (see flow/eco.tcl). Should the router stop on a
# pin without an access point (DRT-1231), the pin's net loses its wires too
# and the route runs again, at most three times in all.
ECO_LOGS = $(FLOW_DIR)/logs/eco
$(call stamp,eco): | $(call stamp,droute)
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	rm -f $(FLOW_DIR)/reports/eco_no_access.txt $(FLOW_DIR)/eco.odb
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(ECO_LOGS)_extract.log
	FLOW_DIR=$(FLOW_DIR) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_LOGS).log
	for attempt in 1 2 3; do \
	  if FLOW_DIR=$(FLOW_DIR) flock $(ROUTE_LOCK) $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(ECO_LOGS)_route_$$attempt.log; then break; fi; \
	  pin=$$(sed -n 's/.*DRT-1231.* Pin \([^ ]*\) does not have access point.*/\1/p' $(ECO_LOGS)_route_$$attempt.log | head -1); \
	  if [ -z "$$pin" ] || [ $$attempt -eq 3 ]; then exit 1; fi; \
	  echo "$$pin" >> $(FLOW_DIR)/reports/eco_no_access.txt; \
	done
	test -f $(FLOW_DIR)/eco.odb
	rm -f $(STAMPS)/eco.*
	touch $@

# GDS
# KLayout reads the LEFs by paths relative to the DEF's folder, so the
# technology file is made for build/flow. The SRAMs have no layout and stay
# empty cells.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# A technology file that misses its LEFs streams the wires without their
# vias and only warns, so every via layer from V1 to V6 must hold shapes.
PYTHON_EXE ?= python3
VIA_LAYERS = 21 25 35 45 55 65
VIA_CHECK = import sys, klayout.db as db; \
  layout = db.Layout(); layout.read(sys.argv[1]); \
  counts = {n: sum(cell.shapes(layout.layer(int(n), 0)).size() for cell in layout.each_cell()) for n in sys.argv[2:]}; \
  print("GDS shapes on via layers", counts); \
  sys.exit(min(counts.values()) == 0)

$(call stamp,gds): | $(call stamp,finish)
	mkdir -p $(FLOW_DIR)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt \
	  --lef-files $(STREAM_LEFS) \
	  --reference-dir $(FLOW_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=$(LFNST_TOP) \
	  -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files='$(STREAM_GDS)' \
	  -rd seal_file= \
	  -rd layer_map= \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -rd out_file=$(FLOW_DIR)/final.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/gds.log
	$(PYTHON_EXE) -c '$(VIA_CHECK)' $(FLOW_DIR)/final.gds $(VIA_LAYERS) 2>&1 | tee -a $(FLOW_DIR)/logs/gds.log
	rm -f $(STAMPS)/gds.*
	touch $@

# HAND-OFF VIEWS
# Each mode's constraints and each Liberty corner are written in a session
# of their own. update-views copies the LEF and Liberty files into views/,
# where they are committed and sign-off compares them with a fresh build.
VIEWS_DIR = $(FLOW_DIR)/views

$(call stamp,views): | $(call stamp,finish)
	mkdir -p $(FLOW_DIR)/logs $(VIEWS_DIR)
	FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/views.log
	for mode in func shift; do \
	  FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$$mode $(OPENROAD) flow/view_constraints.tcl 2>&1 | tee $(FLOW_DIR)/logs/constraints_$$mode.log || exit 1; \
	done
	for corner in ss ff; do \
	  FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner $(OPENROAD) flow/liberty.tcl 2>&1 | tee $(FLOW_DIR)/logs/liberty_$$corner.log || exit 1; \
	done
	rm -f $(STAMPS)/views.*
	touch $@

# CLOCK WIRE
# The routed clock wire by layer, split into trunk and leaf nets, and into
# runs and pin-access stubs under 1 um.
.PHONY: clock-wire

clock-wire: final
	mkdir -p build/checks
	python3 flow/clock_wire.py $(FLOW_DIR)/final.def | tee build/checks/clock_wire.txt

.PHONY: update-views

update-views: views
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEWS_DIR)/$(LFNST_TOP).lef $(VIEWS_DIR)/$(LFNST_TOP)_ss.lib $(VIEWS_DIR)/$(LFNST_TOP)_ff.lib $(COMMITTED_VIEWS)/
