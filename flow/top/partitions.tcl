# partitions from west to east: west block, bank 0, bank 1, hub, codec,
# bank 2, bank 3. The channels between neighbouring partitions are plain,
# so they are kept narrow and the hub, which holds the top's logic, takes
# the width they leave.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc find_partition { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" || ![[$inst getMaster] isBlock] } {
    utl::error FLW 903 "no partition $name"
  }
  return $inst
}

set core [$block getCoreArea]
set core_west [expr { [$core xMin] / double($units) }]
set core_east [expr { [$core xMax] / double($units) }]
set core_south [expr { [$core yMin] / double($units) }]
set core_height [expr { [$core dy] / double($units) }]

set order {u_bank0 u_bank1 u_codec u_bank2 u_bank3}
set partitions_width 0.0
foreach name $order {
  set width [expr { [[[find_partition $name] getMaster] getWidth] / double($units) }]
  set partitions_width [expr { $partitions_width + $width }]
}
set channel $::env(CHANNEL_WIDTH)
if { $channel > 12 } {
  utl::error FLW 904 "channels of $channel um are wider than the plan's 12 um"
}

# place_macro may move a block east by up to a track to put its pins on
# tracks, so the hub is cut to whole sites with one site to spare
set site 0.054
set west_block [[odb::dbStringProperty_find $block west_block_width] getValue]
set hub [expr { $core_east - $core_west - $west_block - $partitions_width - 3 * $channel }]
set hub [expr { $site * (floor($hub / $site) - 1) }]
utl::info FLW 905 "channels between partitions $channel um, hub $hub um"

# what follows each partition on its east side
set after [dict create u_bank0 $channel u_bank1 $hub u_codec $channel u_bank2 $channel u_bank3 0]

set x [expr { $core_west + $west_block }]
foreach name $order {
  set master [[find_partition $name] getMaster]
  set height [expr { [$master getHeight] / double($units) }]
  set y [expr { $core_south + ($core_height - $height) / 2 }]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set x [expr { $x + [$master getWidth] / double($units) + [dict get $after $name] }]
}


# The strips above and below the partitions keep rows for repeaters next to
# the partitions' pins, but a low density limit through global placement
# keeps the hub's logic from thinning out along them.
set strip_density $::env(STRIP_DENSITY)
foreach name $order {
  set box [[find_partition $name] getBBox]
  foreach { y_low y_high } [list [$core yMin] [$box yMin] [$box yMax] [$core yMax]] {
    create_blockage -region [list [expr { [$box xMin] / double($units) }] [expr { $y_low / double($units) }] \
      [expr { [$box xMax] / double($units) }] [expr { $y_high / double($units) }]] -max_density $strip_density
  }
}
