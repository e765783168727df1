# Counter partition, hardened once and placed four times at the top
export DESIGN_NAME = cbd_counter
PARTITION_MACRO = fakeregfile_128x64
PARTITION_WRAPPER = cbd_regfile_128x64.v

# Outline
# The width holds eight macros and four loop channels. The height sets 52%
# utilization at the floorplan: 1046.0 um2 of cells, scan flops and tie cells
# included, in 105.84 x 40.23 um of core less 2247.2 um2 of macros.
export DIE_AREA = 0 0 108 42.39
export CORE_AREA = 1.08 1.08 106.92 41.31

include $(dir $(lastword $(MAKEFILE_LIST)))../lib/partition.mk

# Power grid
# Run R1 read 1.03% of VSS drop at a register file, mostly on the M5 straps.
export PDN_M5_WIDTH = 0.216

# Clock tree and repair
# The pin registers' inputs need hold delay at the fast corner and have the
# port budget's 236 ps at the slow one. Run R2 missed setup by 8.6 ps on
# in_dest[10] behind four hold buffers, so the hold margin is 6 ps here.
export HOLD_SLACK_MARGIN = 6

# The gated branches are not balanced here (cts_post.tcl). They lay within
# 17.5 ps of each other at FF in run R7, while the register files, clocked from
# the leaf nearest each, take their write data on the one-cycle loop ahead of
# the registers. Run R9 balanced them, which put the c3 branch 36 ps later at
# SS, and the ACL-drop ECO's gate on that branch's path to the far bank then
# missed setup by 21.2 ps (run E4).
