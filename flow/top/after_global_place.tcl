set here [file dirname [info script]]
source $here/scoreboard_room.tcl
source $here/../scripts/scan_stitch.tcl
