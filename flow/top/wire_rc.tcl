source $::env(PLATFORM_DIR)/setRC.tcl

# The estimates foretell extraction from the platform's extraction rules,
# layer by layer and for each net's own layers, through the layout tool's
# setting that the make include names. Averaged values for every signal net
# (22 ohm and 0.176 fF a micron, the layer mix of run C4) read the routed
# top's worst setup path 233 ps too well on layout T2, and foretold to 7 ps
# (record Top layout recovery).
if { [info exists ::env(TOOL_ESTIMATE_TCL)] && $::env(TOOL_ESTIMATE_TCL) != "" } {
  source $::env(TOOL_ESTIMATE_TCL)
}
