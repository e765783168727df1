# Settings shared by the partitions; each level's config.mk sets DESIGN_NAME,
# PARTITION_MACRO, PARTITION_WRAPPER and its outline before including this
export PLATFORM = asap7

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW := $(PROJECT)/flow

# Synthesis
export VERILOG_FILES = $(wildcard $(PROJECT)/rtl/$(DESIGN_NAME)*.v) \
  $(PROJECT)/rtl/$(PARTITION_WRAPPER) \
  $(FLOW)/lib/cbd_clock_gate.v
export VERILOG_INCLUDE_DIRS = $(PROJECT)/rtl
export SDC_FILE = $(PROJECT)/constraints/$(DESIGN_NAME).flow.sdc
export SYNTH_SCRIPT = $(FLOW)/lib/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
# Synthesis maps to LVT only. SLVT is left to timing repair, which keeps its
# share well under the 25% cap.
export SYNTH_DONT_USE = *_ASAP7_75t_SL
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(PARTITION_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(PARTITION_MACRO).lib

# The port driver of the constraints is an RVT buffer, kept out of mapping
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Floorplan
export FOOTPRINT_TCL = $(FLOW)/$(DESIGN_NAME)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW)/lib/scan_swap.tcl
# The stock macro placer still checks the fixed macros against its halo.
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW)/lib/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export SCAN_CHAINS = 4
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW)/lib/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW)/lib/place_repair.tcl

# Abstract views, one corner per session
# The macro has a typical view only, which serves both corners.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(PARTITION_MACRO).lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(PARTITION_MACRO).lib
# The port driver of the constraints, at each corner
export SLOW_LIB_FILES += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# Clock tree
# The memories' clock pins are held off while the tree is built
# (cts_pre.tcl).
include $(FLOW)/lib/clock_tree.mk

# Routing and GDS
# The register files and SRAMs have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(PARTITION_MACRO).lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
