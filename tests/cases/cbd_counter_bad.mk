# Counter settings that miss the floorplan, scan and constraint targets on purpose
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/cbd_counter/config.mk

export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 0.5
export SCAN_CHAINS = 3
export SDC_FILE = $(PROJECT)/tests/cases/cbd_counter_unmatched.sdc
