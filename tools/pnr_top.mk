# The place-and-route tool's own settings for the top, passed with each of
# its steps; this file is an input of every stage of the top.
#
# Clock tree: the tool's tree builder spends skew on setup unless a limit
# binds it. Unbound, and with a limit on all skew alone (-max_skew), the
# top's tree clocked the writeback group's registers 100 to 190 ps after
# the hub's, and the hold repair filled the north strip there with 790
# buffers. The tree is balanced with no skew on purpose (-may_skew 0,
# -useful_skew 0); 30 ps is what sign-off allows the registers at the ports
# of an ASAP7 block.
#
# Repairs: the tool buffers nets that run over hardened blocks against
# switching neighbours, which no limit of the specification asks for and
# sign-off does not time. At the top, after global routing, that put 24,857
# buffers into 19,632 nets, and the routing that followed overflowed on 12%
# of the die; set_signoff_parts -noise_cures 0 in pnr_top.tcl turns these
# cures off, and the database keeps it for every later step.
top_PNR_VARS = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -max_skew 30 -may_skew 0 -useful_skew 0' \
	TOOL_SETTINGS_TCL=$(CURDIR)/tools/pnr_top.tcl TOOL_LAYERS_TCL=$(CURDIR)/tools/pnr_top_layers.tcl \
	TOOL_ESTIMATE_TCL=$(CURDIR)/tools/pnr_top_estimate.tcl TOOL_ROUTED_REPAIR_TCL=$(CURDIR)/tools/pnr_top_routed.tcl
