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

# The ECO stage repairs on its own extraction, which reads the worst setup
# paths of the top up to 23 ps better than sign-off's and its slews about
# 2% low (record Extraction against sign-off), so its repairs keep these
# margins in hand.
export ECO_SETUP_MARGIN = 25
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN = 5

# Fast-corner hold agrees with sign-off within a picosecond, so the ECO
# stage keeps little in hand there: at the placement's 10 ps it spent
# 2,345 buffers on scan inputs that were within 1 ps of met.
export ECO_HOLD_MARGIN = 3
export ECO_ROUNDS = 3
