# Rank partition, one copy at the top
export DESIGN_NAME = cbd_rank
export PLATFORM = asap7

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))../..)
FLOW := $(PROJECT)/flow

# Synthesis
export VERILOG_FILES = $(wildcard $(PROJECT)/rtl/cbd_rank*.v) \
  $(PROJECT)/rtl/cbd_sram_256x32.v \
  $(FLOW)/lib/cbd_clock_gate.v
export VERILOG_INCLUDE_DIRS = $(PROJECT)/rtl
export SDC_FILE = $(PROJECT)/constraints/cbd_rank.flow.sdc
export SYNTH_SCRIPT = $(FLOW)/lib/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
# Synthesis maps to LVT only. SLVT is left to timing repair, which keeps its
# share well under the 25% cap.
export SYNTH_DONT_USE = *_ASAP7_75t_SL
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The port driver of the constraints is an RVT buffer, kept out of mapping
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Floorplan
# The outline is square, so that the top keeps its 2:1 shape with the rank in
# its north row. It sets 54% utilization at the floorplan at LIST_DEPTH 48:
# 5,870 um2 of cells, scan flops included, in 110.7 x 110.97 um of core less
# 1,404.5 um2 of macros.
export DIE_AREA = 0 0 112.86 113.13
export CORE_AREA = 1.08 1.08 111.78 112.05
export FOOTPRINT_TCL = $(FLOW)/cbd_rank/floorplan.tcl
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
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
