# L2 link on the south edge over its band of registers, the partition
# buses on the north edge toward the top's fill and writeback buses

# The L2 pins stay between the middles of the two south memories, so that
# fewer of their wires run along the band under a memory to reach the logic.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lowest {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend lowest [list [[$inst getBBox] yMin] [$inst getBBox]]
  }
}
set lowest [lsort -integer -index 0 $lowest]
set south_memories [lrange $lowest 0 1]
set middles {}
foreach memory $south_memories {
  set box [lindex $memory 1]
  lappend middles [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
}
set l2_west [tcl::mathfunc::min {*}$middles]
set l2_east [tcl::mathfunc::max {*}$middles]
puts "codec L2 pins on the south edge from $l2_west to $l2_east um"

set l2_ports [get_ports l2_*]
set other_ports {}
foreach port [get_ports *] {
  if { ![string match l2_* [get_name $port]] } {
    lappend other_ports $port
  }
}
set_io_pin_constraint -pin_names $l2_ports -region bottom:$l2_west-$l2_east
set_io_pin_constraint -pin_names $other_ports -region top:*
