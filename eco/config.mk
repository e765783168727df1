# Counter partition of the ACL-drop revision: the base settings on the patched RTL
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/cbd_counter/config.mk

ECO_RTL := $(PROJECT)/build/eco/rtl
export VERILOG_FILES = $(wildcard $(ECO_RTL)/$(DESIGN_NAME)*.v) \
  $(ECO_RTL)/$(PARTITION_WRAPPER) \
  $(FLOW)/lib/cbd_clock_gate.v
export VERILOG_INCLUDE_DIRS = $(ECO_RTL)
