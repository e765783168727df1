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
# arrival, and its cmd_ready select missed setup by 41 ps. Two buffers (K2)
# took the miss to 4.5 ps, about 18 ps a buffer, so a third gives the select
# its budget and brings the 65 command port registers nearer the mean.
export CBD_LATE_GATES = u_list.u_command_gate.u_icg:3
