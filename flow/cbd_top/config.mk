# Top level around four counter placements and the rank partition
export DESIGN_NAME = cbd_top
export PLATFORM = asap7

PROJECT := $(abspath $(dir $(DESIGN_CONFIG))../..)
FLOW := $(PROJECT)/flow

# Partition views
# The routed partitions' views by default; CI builds the top on the placed
# partitions' abstracts (TOP_VIEWS = abstract).
TOP_VIEWS ?= views
COUNTER_VIEWS ?= $(PROJECT)/build/cbd_counter/$(TOP_VIEWS)
RANK_VIEWS ?= $(PROJECT)/build/cbd_rank/$(TOP_VIEWS)
export ADDITIONAL_LEFS = $(COUNTER_VIEWS)/cbd_counter.lef $(RANK_VIEWS)/cbd_rank.lef
export ADDITIONAL_LIBS = $(COUNTER_VIEWS)/cbd_counter_slow.lib $(RANK_VIEWS)/cbd_rank_slow.lib
export ADDITIONAL_GDS = $(PROJECT)/build/cbd_counter/final.gds $(PROJECT)/build/cbd_rank/final.gds

# Synthesis
# The partitions are read as Liberty cells only, so they stay black boxes.
export VERILOG_FILES = $(wildcard $(PROJECT)/rtl/cbd_top*.v) \
  $(wildcard $(PROJECT)/rtl/cbd_ring*.v) \
  $(PROJECT)/rtl/cbd_sync.v \
  $(FLOW)/lib/cbd_clock_gate.v
export VERILOG_INCLUDE_DIRS = $(PROJECT)/rtl
export SDC_FILE = $(PROJECT)/constraints/cbd_top.flow.sdc
export SYNTH_SCRIPT = $(FLOW)/lib/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
# Synthesis maps to LVT only, and SLVT is left to timing repair.
export SYNTH_DONT_USE = *_ASAP7_75t_SL
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# The port driver of the constraints is an RVT buffer, kept out of mapping
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Corners after placement, with the partitions' views of each
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(COUNTER_VIEWS)/cbd_counter_slow.lib $(RANK_VIEWS)/cbd_rank_slow.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(COUNTER_VIEWS)/cbd_counter_fast.lib $(RANK_VIEWS)/cbd_rank_fast.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# Floorplan
# The outline is computed from the partitions' abstracts and the top's own
# cells, so neither DIE_AREA nor CORE_AREA is set here.
export PRE_FLOORPLAN_TCL = $(FLOW)/cbd_top/outline.tcl
export FOOTPRINT_TCL = $(FLOW)/cbd_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW)/lib/scan_swap.tcl
export TOP_ASPECT = 2.0
export TOP_CHANNEL = 12.0
export TOP_SPINE = 20.0
export TOP_UTILIZATION = 40
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW)/cbd_top/pdn.tcl
export POST_PDN_TCL = $(FLOW)/cbd_top/pdn_check.tcl
export BUMP_PITCH = 50.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW)/cbd_top/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW)/lib/place_repair.tcl

# Clock tree
# The tree builder balances the partitions' clock pins by the insertion delay
# of their views.
include $(FLOW)/lib/clock_tree.mk
export CBD_MAX_BUFFER_PERCENT = 50
export PRE_GLOBAL_ROUTE_TCL = $(FLOW)/lib/grt_pre.tcl

# Routing and final report
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW)/cbd_top/final_rc.tcl
export GDS_ALLOW_EMPTY = fake.*
