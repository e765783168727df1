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
