# LFNST_X8 LEVEL
# Read by the root Makefile when LEVEL=x8. The derivative's sources are the
# patched copy in build/x8/src, and its stages run in build/x8/flow with the
# shared stage scripts, which take the settings below from the environment.
X8_DIR = build/x8
X8_SRC = $(X8_DIR)/src

FLOW_DIR = $(X8_DIR)/flow
DESIGN_CONFIG = x8/config.mk
RTL := $(filter-out rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("x8/design.json"))["files"]))'))
SYNTH_KEYED = x8/config.mk flow/config.mk flow/synth_hierarchy.tcl \
  $(patsubst $(X8_SRC)/%,%,$(RTL)) eco/eco1/rtl.patch x8/rtl.patch
LEVEL_KEYED = x8/settings.mk
include x8/settings.mk
COMMITTED_VIEWS = views/x8

# CHECKS
ROUTED_DIR = $(FLOW_DIR)
EQUIV_REPORT = build/signoff/lfnst_x8/report.json
CHECKS_DIR = $(X8_DIR)/checks
VERIF_DIR = $(X8_DIR)/verif
SCAN_SCRIPT = $(X8_SRC)/tests/scan/scan_sim.py
SIGNOFF_TOML = signoff/lfnst_x8.toml
PLACE_IMAGE = runs/x8-place.png
ROUTE_IMAGE = runs/x8-route.png
