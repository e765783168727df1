# Counter partition, hardened once and placed four times at the top
export DESIGN_NAME = cbd_counter
export PLATFORM = asap7

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))../..)
FLOW := $(PROJECT)/flow

# Synthesis
export VERILOG_FILES = $(wildcard $(PROJECT)/rtl/cbd_counter*.v) \
  $(PROJECT)/rtl/cbd_regfile_128x64.v \
  $(FLOW)/lib/cbd_clock_gate.v
export VERILOG_INCLUDE_DIRS = $(PROJECT)/rtl
export SDC_FILE = $(PROJECT)/constraints/cbd_counter.flow.sdc
export SYNTH_SCRIPT = $(FLOW)/lib/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
# Synthesis maps to LVT only. SLVT is left to timing repair, which keeps its
# share well under the 25% cap.
export SYNTH_DONT_USE = *_ASAP7_75t_SL
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The port driver of the constraints is an RVT buffer, kept out of mapping
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Floorplan
# The width holds eight macros and four loop channels. The height sets 52%
# utilization at the floorplan: 1046.0 um2 of cells, scan flops and tie cells
# included, in 105.84 x 40.23 um of core less 2247.2 um2 of macros.
export DIE_AREA = 0 0 108 42.39
export CORE_AREA = 1.08 1.08 106.92 41.31
export FOOTPRINT_TCL = $(FLOW)/cbd_counter/floorplan.tcl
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
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
