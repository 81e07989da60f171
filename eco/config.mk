# Release 1.5 flow settings

# Release 1.4's settings, with the RTL from the patched copy
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/build/eco/src/rtl/,$(RTL_FILES))
