# BENCH-SIDE CHECKS OF LFNST_X8
# Release 1.1's checks, run on the patched copy in build/x8/src, whose tests
# carry the top's name and the lane count (x8/*.patch).
X8_VERIF_DIR = build/x8/verif
X8_RTL_FILES := $(filter-out %/rtl/macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("x8/design.json"))["files"]))'))

.PHONY: x8-model-test x8-xprop x8-carry-proof x8-bench-check

# MODEL AND CASES
x8-model-test: x8-src
	cd build/x8/src && python3 model/test_model.py
	rm -rf build/x8/cases_check
	cd build/x8/src && python3 model/generate.py --out ../cases_check && diff -r ../cases_check tests/cases

# FOUR-STATE RUN
X8_XPROP_DIR = $(X8_VERIF_DIR)/xprop
X8_XPROP_BENCH = $(addprefix build/x8/src/tests/xprop/,lfnst_xprop_tb.sv macros.v icg_lvt.v)

x8-xprop: x8-src
	mkdir -p $(X8_XPROP_DIR)
	iverilog -g2012 -o $(X8_XPROP_DIR)/xprop.vvp -s lfnst_xprop_tb $(X8_XPROP_BENCH) $(X8_RTL_FILES) \
	  $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(X8_XPROP_DIR)/build.log 2>&1 || { cat $(X8_XPROP_DIR)/build.log; exit 1; }
	vvp -n $(X8_XPROP_DIR)/xprop.vvp 2>&1 | tee $(X8_XPROP_DIR)/xprop.log
	grep -q '^XPROP PASS' $(X8_XPROP_DIR)/xprop.log

# CARRY ROWS AT EIGHT LANES
# Run from the copy, so that the proofs read its RTL and its own settings.
x8-carry-proof: x8-src
	cd build/x8/src && sh tests/formal/carry_rows.sh rtl ../verif/formal

# BENCH, COVERAGE AND MUTANTS
x8-bench-check: x8-src x8-model-test x8-xprop x8-carry-proof
	signoff run signoff/lfnst_x8.toml --only lock,design,bench,coverage,mutants --out build/signoff/x8-bench -j 4
