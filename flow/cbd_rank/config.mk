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
# Gated branches and free leaves more than 6 ps ahead of the free registers at
# both corners get buffers ahead of their gate (cts_post.tcl). Run K9's
# branches lay between 150 and 185 ps at FF around free registers at 187 ps.
export CBD_BALANCE_TOLERANCE = 6
# Run K1 clocked the command register 76 ps ahead of the registers' mean
# arrival, and its cmd_ready select missed setup by 41 ps. Two buffers ahead
# of its gate then put it 28 ps early (K6) and, on run K7's tree, 55.6 ps late
# at SS, outside the port registers' window of 47.15 ps. With cmd_ready's
# budget at 600 ps one buffer serves.
export CBD_LATE_GATES = u_list.u_command_gate.u_icg:1
# The link registers of lane 2 keep an LVT leaf buffer. Runs K4 to K7 made it
# SLVT after routing for a port skew miss of K3, which left those registers
# 12 ps after the mean in K7 and cost 8 ps of setup from sweep2_data.

# Routing
# A third buffer on the command gate took the command register's hold at the
# fast corner below zero, since the select's window is only a few ps wide.
# The misses that repair_timing leaves after global routing are repaired by
# hand (grt_post.tcl) before detailed routing.
export POST_GLOBAL_ROUTE_TCL = $(FLOW)/lib/grt_post.tcl
# Run K6 routed u_list.send_done_q 8 ps below its figure after global routing
# (+2.8 to -5.3 ps at FF), so the hand repair there keeps the levels' 12 ps.
export CBD_GRT_HOLD_MARGIN = 12

# Timing ECO after routing (repair-cbd_rank, ahead of the finish stage). The
# flow's extraction read run K8's worst hold 2.9 ps above sign-off's (+1.0
# against -1.9 ps at FF), so the repair keeps 4 ps.
export ECO_HOLD_MARGIN = 4
export ECO_REROUTE_ALL = 1
