# SHORT CANDIDATES
# The directed test of short candidates runs beside the locked bench on the RTL
# of each level, with cases that the level's own model expects.
.PHONY: short-test eco1-short-test x8-short-test

short-test:
	tests/short/run.sh model $(VERIF_DIR)/short lfnst 4 $(RTL)

eco1-short-test: eco1-src
	tests/short/run.sh $(ECO1_SRC)/model $(ECO1_DIR)/short lfnst 4 $(ECO1_RTL)

x8-short-test: x8-src
	tests/short/run.sh build/x8/src/model $(X8_VERIF_DIR)/short lfnst_x8 8 $(X8_RTL_FILES)
