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
# The merge adds the shapes of same-named cells together, and pdngen names a
# via after its cuts only, so the partitions' layouts come with their via
# cells renamed (rules.mk).
export ADDITIONAL_GDS = $(PROJECT)/build/cbd_top/parts/cbd_counter.gds $(PROJECT)/build/cbd_top/parts/cbd_rank.gds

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
# Rows stop outside the 2 um halo of the partitions' grid, which has no M5
# strap to feed them. Run T3 had rows 1 um from the partitions whose rails
# were fed only from the channels (7% of drop at the west edge with no load).
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW)/cbd_top/pdn.tcl
export POST_PDN_TCL = $(FLOW)/cbd_top/pdn_check.tcl
export BUMP_PITCH = 50.0
# The grid build checks the sign-off bump list against the grid it made
export BUMP_LIST ?= $(PROJECT)/signoff/cbd_top.bumps.toml
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW)/cbd_top/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW)/lib/place_repair.tcl
# Outputs driven from more than 20 um away get a buffer at their pin
# (place_repair.tcl).
export CBD_PORT_BUFFER = BUFx4_ASAP7_75t_L
export CBD_PORT_BUFFER_DISTANCE = 20
# Run T4 left 23 scan-enable pins of the match table's clock gates at 325 ps of
# slew after routing, against Liberty's 320 ps, so repair keeps 10% below the
# limit.
export SLEW_MARGIN = 10

# Clock tree
# The partitions' clock pins are held off the builder's tree and hung on lines
# of buffers of their own, balanced by the insertion delay of their views
# (cts_post.tcl).
include $(FLOW)/lib/clock_tree.mk
export CBD_MAX_BUFFER_PERCENT = 50
export CBD_PARTITION_MASTERS = cbd_counter cbd_rank
export CBD_LINE_STEP = 40
# The port-skew window counts from the mean arrival of all the top's
# registers, 3,864 of which sit in the match table's gated branches (603.0 ps
# on average at SS in run T12, against 573.5 for u_through). Run T12 clocked
# the descriptor output registers up to 50.4 ps and the descriptor input
# registers up to 45.8 ps ahead of that mean (window 47.15 ps), so each of
# their leaf nets gets one buffer of its own, as run T4 had for the outputs.
# Run T14, with the gated branches balanced, clocked u_through.s1_valid
# 48.8 ps ahead of that mean at SS (routed), the worst of the two port
# registers outside the window and about 10 ps ahead of the command
# registers, so it gets a buffer of its own as well. With that, the release
# run at 169ed09 clocked u_timer.busy_seen[4], which samples the rank's busy
# pin, 48.8 ps ahead of the mean at SS, the only port
# register outside, so the five busy_seen registers get a buffer too.
export CBD_LATE_REGISTERS = u_through.desc_out_data*:1 u_through.s1_data*:1 u_through.s1_valid*:1 \
	u_timer.busy_seen*:1
# A scan hop inside one gated branch has 12 to 20 ps of hold at FF with the
# tree just built, so the 30 ps margin of run T4 gave most of the 5,500 scan
# flops a hold buffer (run T5 stopped at 9,773). The top repairs to the
# levels' 12 ps.
# Run T4 hung u_reset.u_sync.stage1 on a branch net 25 um from its other
# loads (79.8 ps of clock slew at TT), so registers on branch nets get a leaf
# buffer of their own.
export CBD_BRANCH_SINK_BUFFER = BUFx4_ASAP7_75t_L
# Gated branches and free leaves early at both corners against the free
# registers of their own clock get buffers ahead of them (cts_post.tcl). On a
# trial placed on R10's and K10's views this took the core_clk spread after
# the tree from 157.5/124.7 to 128.0/110.0 ps (SS/FF), the endpoints below the
# 12 ps hold margin before repair from 1,377 to 1,266 and the hold buffers
# from 3,118 to 2,887. What is left is mostly by design: the descriptor input
# registers' late leaves (80 to 90 ps of hold to add from desc_in_data) and
# scan hops inside one branch within the 12 ps margin.
export CBD_BALANCE_TOLERANCE = 6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW)/lib/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW)/cbd_top/partition_clocks.tcl

# Timing ECO after routing (repair-cbd_top, ahead of the finish stage)
# Routed wires took the timer's status_value bits 21 ps below their hold
# figure after global routing (run T9), and three long scan-in port nets over
# the slew limit. The repair keeps 10 ps of hold, and every wire is routed
# again from the guides, since the incremental route of run T10 never
# cleared its markers.
export ECO_HOLD_MARGIN = 10
export ECO_REROUTE_ALL = 1

# Routing and final report
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW)/cbd_top/final_rc.tcl
export GDS_ALLOW_EMPTY = fake.*
