# RELEASE 2.1: KERNEL ENABLES (ECO 2 ON LFNST_X8)
# Release 2.0's files stay as they are. The patches in eco/eco2 are applied to
# a copy of release 2.0's sources under build/eco2/src, after those of eco/eco1
# and x8, and the ECO's bench, synthesis and checks read that copy.
ECO2_DIR = build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCH_LIST = $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard x8/*.patch)) $(sort $(wildcard eco/eco2/*.patch))
ECO2_COPIED = rtl model tb tests/cases tests/xprop tests/formal tests/scan
KEY_eco2_src := $(call key,$(ECO2_PATCH_LIST) $(shell find $(ECO2_COPIED) -type f | sort),eco2)
ECO2_SRC_STAMP = $(ECO2_DIR)/src.$(KEY_eco2_src)

.PHONY: eco2-src
eco2-src: $(ECO2_SRC_STAMP)

$(ECO2_SRC_STAMP):
	rm -rf $(ECO2_SRC) $(ECO2_DIR)/src.*
	mkdir -p $(ECO2_SRC)/tests
	cp -r rtl model tb $(ECO2_SRC)/
	cp -r tests/cases tests/xprop tests/formal tests/scan $(ECO2_SRC)/tests/
	for patch in $(ECO2_PATCH_LIST); do patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

ECO2_RTL_FILES := $(filter-out %/rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco2/design.json"))["files"]))'))
ECO2_VERIF_DIR = $(ECO2_DIR)/verif

.PHONY: eco2-model-test eco2-xprop eco2-short-test eco2-carry-proof eco2-bench-check eco2-x8-record

# MODEL AND CASES
eco2-model-test: eco2-src
	cd $(ECO2_SRC) && python3 model/test_model.py
	rm -rf $(ECO2_DIR)/cases_check
	cd $(ECO2_SRC) && python3 model/generate.py --out ../cases_check && diff -r ../cases_check tests/cases

# FOUR-STATE RUN
ECO2_XPROP_DIR = $(ECO2_VERIF_DIR)/xprop
ECO2_XPROP_BENCH = $(addprefix $(ECO2_SRC)/tests/xprop/,lfnst_xprop_tb.sv macros.v icg_lvt.v)

eco2-xprop: eco2-src
	mkdir -p $(ECO2_XPROP_DIR)
	iverilog -g2012 -o $(ECO2_XPROP_DIR)/xprop.vvp -s lfnst_xprop_tb $(ECO2_XPROP_BENCH) $(ECO2_RTL_FILES) \
	  $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(ECO2_XPROP_DIR)/build.log 2>&1 || { cat $(ECO2_XPROP_DIR)/build.log; exit 1; }
	vvp -n $(ECO2_XPROP_DIR)/xprop.vvp 2>&1 | tee $(ECO2_XPROP_DIR)/xprop.log
	grep -q '^XPROP PASS' $(ECO2_XPROP_DIR)/xprop.log

# SHORT CANDIDATES
# The directed test of short candidates, with the cases of the patched model.
eco2-short-test: eco2-src
	tests/short/run.sh $(ECO2_SRC)/model $(ECO2_VERIF_DIR)/short lfnst_x8 8 $(ECO2_RTL_FILES)

# CARRY ROWS
# lfnst_cost changes, so its proof runs again on the copy.
eco2-carry-proof: eco2-src
	cd $(ECO2_SRC) && sh tests/formal/carry_rows.sh rtl ../verif/formal

# BENCH, COVERAGE AND MUTANTS
eco2-bench-check: eco2-src eco2-model-test eco2-xprop eco2-carry-proof
	signoff run signoff/lfnst_x8_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco2-bench -j 4

# RELEASE 2.0 ON THE NEW CASES
# The bench's runs of release 2.1, and the enables case alone, on release 2.0's
# RTL. Some must fail, or the cases do not reach the change. The record gives
# each run's verdict and its count of errors, which are mismatching beats.
ECO2_X8_DIR = $(ECO2_DIR)/on_x8
ECO2_X8_RECORD = $(ECO2_DIR)/x8_failures.txt
ECO2_PLUSARGS = python3 -c 'import json; print("\n".join(json.load(open("eco/eco2/design.json"))["bench"]["plusargs"]))'

eco2-x8-record: eco2-src x8-src
	rm -rf $(ECO2_X8_DIR)
	mkdir -p $(ECO2_X8_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lfnst_tb -Mdir $(ECO2_X8_DIR)/obj -o lfnst_tb \
	  build/x8/src/tb/lfnst_tb.sv $(X8_RTL_FILES) rtl/macros/*.v tests/xprop/icg_lvt.v $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  > $(ECO2_X8_DIR)/build.log 2>&1 || { tail -n 20 $(ECO2_X8_DIR)/build.log; exit 1; }
	echo "Release 2.1 bench runs on release 2.0's RTL (build/x8/src)" > $(ECO2_X8_RECORD)
	number=0; \
	{ $(ECO2_PLUSARGS); echo "+cases=$(ECO2_SRC)/tests/cases +test=enables"; } | while read -r arguments; do \
	  number=$$((number + 1)); \
	  $(ECO2_X8_DIR)/obj/lfnst_tb $$arguments +period_ns=1.0 > $(ECO2_X8_DIR)/run$$number.log 2>&1; \
	  verdict=$$(grep -o 'BENCH [A-Z]*' $(ECO2_X8_DIR)/run$$number.log | tail -n 1); \
	  errors=$$(grep -o '^[0-9]* errors' $(ECO2_X8_DIR)/run$$number.log || echo "0 errors"); \
	  summary=$$(grep -o '[0-9]* results ([0-9]* beats) checked' $(ECO2_X8_DIR)/run$$number.log); \
	  echo "$${verdict:-NO VERDICT}, $$errors, $$summary: $${arguments#* }" >> $(ECO2_X8_RECORD); \
	  grep -m 3 'mismatch' $(ECO2_X8_DIR)/run$$number.log | sed 's/^/    /' >> $(ECO2_X8_RECORD); \
	done
	cat $(ECO2_X8_RECORD)
	grep -q '^BENCH FAIL' $(ECO2_X8_RECORD)

# SYNTHESIS OF THE PATCHED RTL
# lfnst_x8's frozen settings, with only the source list changed. This netlist
# is files.synth of lfnst_x8_eco2 and serves the equivalence proof alone.
ECO2_SYNTH = $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST = $(ECO2_SYNTH)/results/asap7/lfnst_x8/base/1_2_yosys.v
ECO2_SYNTH_KEYED = x8/config.mk flow/config.mk flow/synth_hierarchy.tcl \
  $(patsubst $(ECO2_SRC)/%,%,$(ECO2_RTL_FILES)) eco/eco1/rtl.patch x8/rtl.patch eco/eco2/rtl.patch
KEY_eco2_synth := $(call key,$(ECO2_SYNTH_KEYED),$(DONT_USE))
ECO2_SYNTH_STAMP = $(ECO2_DIR)/synth_done.$(KEY_eco2_synth)
ECO2_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=x8/config.mk \
  WORK_HOME=$(ECO2_SYNTH) NUM_CORES=$(X8_THREADS) DONT_USE_CELLS='$(DONT_USE)' VERILOG_FILES='$(abspath $(ECO2_RTL_FILES))'

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH_STAMP)

$(ECO2_SYNTH_STAMP): | $(ECO2_SRC_STAMP)
	rm -f $(ECO2_DIR)/synth_done.*
	$(ECO2_ORFS) clean_synth
	$(ECO2_ORFS) synth
	touch $@

# OWN CHECKS OF RELEASE 2.1, FUNCTION
ECO2_OWN_CHECKS_FUNCTION = eco2-xprop eco2-short-test
