# L2 link on the south edge over its band of registers, the partition
# buses on the north edge toward the top's fill and writeback buses

set l2_ports [get_ports l2_*]
set other_ports {}
foreach port [get_ports *] {
  if { ![string match l2_* [get_name $port]] } {
    lappend other_ports $port
  }
}
set_io_pin_constraint -pin_names $l2_ports -region bottom:*
set_io_pin_constraint -pin_names $other_ports -region top:*
