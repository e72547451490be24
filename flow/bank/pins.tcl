# every pin on the north edge over the logic between the sram columns

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_middle [expr { ([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2 }]

set logic_west [[$block getDieArea] xMin]
set logic_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] < $die_middle } {
    set logic_west [expr { max($logic_west, [$box xMax]) }]
  } else {
    set logic_east [expr { min($logic_east, [$box xMin]) }]
  }
}

# keep the pins clear of the macros' halo
set clearance [expr { 1.0 * $units }]
set pins_west [expr { ($logic_west + $clearance) / double($units) }]
set pins_east [expr { ($logic_east - $clearance) / double($units) }]

puts "bank pins on the north edge from $pins_west to $pins_east um"
set_io_pin_constraint -pin_names [get_ports *] -region top:$pins_west-$pins_east
