include $(dir $(DESIGN_CONFIG))../flow/config.mk

export DESIGN_NAME = lfnst_x8
export DESIGN_NICKNAME = lfnst_x8

# The patched copy in build/x8/src, which make x8-src writes.
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/x8/design.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(filter-out %/rtl/macros/%,$(RTL_FILES)))
