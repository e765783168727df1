# Clock tree settings of every level
# The constraints are read again with the tree built (cts_post.tcl) and timing
# is repaired there, so that the port budgets count from the registers' mean
# arrival. The stages after placement run with both corners (POST_PLACE in
# the Makefile), so that hold is repaired at the fast one.
export PRE_CTS_TCL = $(FLOW)/lib/cts_pre.tcl
export POST_CTS_TCL = $(FLOW)/lib/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CBD_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Margins in ps: flat timing of the hierarchy read hold inside a block 4 to 6 ps
# worse than the block alone.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 5

# Hold margin of the timing ECO after routing, in ps, on extracted parasitics
export ECO_HOLD_MARGIN = 6
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_L
# A buffer that drives a pin over the slew limit, or within ECO_SLEW_MARGIN
# percent of it, becomes the next stronger of these. The limit is Liberty's
# max_transition of the standard cells, in ps.
export ECO_SLEW_BUFFERS = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export ECO_SLEW_LIMIT = 320
export ECO_SLEW_MARGIN = 5
