# Clock tree, routing and finishing settings of every level. The stages
# from the clock tree on read them, and the placement does not, so a change
# here leaves the placement standing.

# clock tree; the memories' clock pins wait off the clock until the
# register tree is built
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/sram_clocks_off.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export SRAM_CLOCK_LEVELS = 1

# timing repair after the tree and after global routing
export HOLD_SLACK_MARGIN = 10
