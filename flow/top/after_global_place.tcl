set here [file dirname [info script]]
source $here/scoreboard_room.tcl
source $here/spare_cells.tcl
source $here/../scripts/scan_stitch.tcl
source $here/partition_ties.tcl

# the spare and tie cells made here join the supply nets by the power grid's rules
global_connect

# The density limits of the strips and of the scoreboard's room serve the
# global placement alone, so they are lifted as soon as it and the
# scoreboard's spreading are done, before the repairs and legalization.
source $here/lift_density_limits.tcl

source $::env(TOOL_LAYERS_TCL)
source $here/long_nets.tcl
