# LFNST_X8: THE EIGHT-LANE DERIVATIVE
# x8-TARGET makes TARGET with LEVEL=x8 (x8/level.mk): make x8-synth, x8-place,
# x8-final and so on build the derivative in build/x8 with the shared rules.
X8_COPIED = rtl model tb tests/cases tests/xprop tests/formal tests/scan
X8_PATCH_LIST = $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard x8/*.patch))
KEY_x8_src := $(call key,$(X8_PATCH_LIST) $(shell find $(X8_COPIED) -type f | sort),x8)
X8_SRC_STAMP = build/x8/src.$(KEY_x8_src)

.PHONY: x8-src
x8-src: $(X8_SRC_STAMP)

$(X8_SRC_STAMP):
	rm -rf build/x8/src build/x8/src.*
	mkdir -p build/x8/src/tests
	cp -r rtl model tb build/x8/src/
	cp -r tests/cases tests/xprop tests/formal tests/scan build/x8/src/tests/
	for patch in $(X8_PATCH_LIST); do patch -p1 --no-backup-if-mismatch -s -d build/x8/src < $$patch || exit 1; done
	touch $@

ifeq ($(LEVEL),x8)
$(call stamp,synth): | $(X8_SRC_STAMP)
endif

# The derivative always builds at 8 threads, so that a rebuild repeats its
# committed views exactly.
X8_THREADS = 8

x8-%: x8-src
	$(MAKE) --no-print-directory LEVEL=x8 THREADS=$(X8_THREADS) $*

# OWN CHECKS OF LFNST_X8
# The routed block's checks of release 1.0, run on build/x8 (x8/level.mk).
X8_OWN_CHECKS = x8-xprop x8-short-test x8-check-routed-floorplan $(foreach check,$(ROUTED_CHECKS),x8-$(call routed_target,$(check))) \
  x8-check-views x8-scan-sim-final

# SIGN-OFF OF LFNST_X8 ALONE
.PHONY: x8-signoff
x8-signoff: x8-gds x8-views
	signoff run signoff/lfnst_x8.toml -j $(X8_THREADS) $(SIGNOFF_ARGS)
include x8/verify.mk
