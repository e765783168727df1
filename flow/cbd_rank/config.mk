# Rank partition, one copy at the top
export DESIGN_NAME = cbd_rank
PARTITION_MACRO = fakeram7_256x32
PARTITION_WRAPPER = cbd_sram_256x32.v

# Outline
# The outline is square, so that the top keeps its 2:1 shape with the rank in
# its north row. It sets 54% utilization at the floorplan at LIST_DEPTH 48:
# 5,870 um2 of cells, scan flops included, in 110.7 x 110.97 um of core less
# 1,404.5 um2 of macros.
export DIE_AREA = 0 0 112.86 113.13
export CORE_AREA = 1.08 1.08 111.78 112.05

include $(dir $(lastword $(MAKEFILE_LIST)))../lib/partition.mk

# Clock tree
# The SRAMs' inputs need 50 ps of hold, so they stay on the builder's macro
# tree, clocked ahead of the registers that write them.
export CBD_MACRO_TAP = tree
# Run K1 clocked the command register 76 ps ahead of the registers' mean
# arrival, and its cmd_ready select missed setup by 41 ps.
export CBD_LATE_GATES = u_list.u_command_gate.u_icg:2

# Routing
# A third buffer on the command gate took the command register's hold at the
# fast corner below zero, since the select's window is only a few ps wide.
# The misses that repair_timing leaves after global routing are repaired by
# hand (grt_post.tcl) before detailed routing.
export POST_GLOBAL_ROUTE_TCL = $(FLOW)/lib/grt_post.tcl
export CBD_GRT_HOLD_MARGIN = 8

# Final report
# Runs K2 and K3 clocked the link register of lane 2 at 47.6 ps after the port
# registers' mean arrival, 0.45 ps outside the window, so its leaf buffer is
# SLVT.
export PRE_FINAL_REPORT_TCL = $(FLOW)/lib/clock_leaf_vt.tcl
export CBD_FAST_CLOCK_SINKS = lane\[2\].u_lane.link_last_q*
