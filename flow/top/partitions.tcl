# partitions from west to east: west block, bank 0, bank 1, hub, codec,
# bank 2, bank 3. The channels between neighbouring partitions are plain but
# for the writeback bus's east group east of the codec, so they are kept
# narrow and the hub, which holds the top's logic, takes the width they
# leave.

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
set east_channel [[odb::dbStringProperty_find $block east_channel_width] getValue]
set hub [expr { $core_east - $core_west - $west_block - $partitions_width - 2 * $channel - $east_channel }]
set hub [expr { $site * (floor($hub / $site) - 1) }]
utl::info FLW 905 "channels between partitions $channel um, east of the codec $east_channel um, hub $hub um"

# what follows each partition on its east side
set after [dict create u_bank0 $channel u_bank1 $hub u_codec $east_channel u_bank2 $channel u_bank3 0]

set x [expr { $core_west + $west_block }]
foreach name $order {
  set master [[find_partition $name] getMaster]
  set y [expr { $core_south + $::env(SOUTH_STRIP_HEIGHT) }]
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

# The east group's registers, and the select before each, stand in the
# channel between the codec and bank 2, within the rows the halos leave;
# other cells may stand there too.
set codec_box [[find_partition u_codec] getBBox]
set bank2_box [[find_partition u_bank2] getBBox]
set halo [expr { int($::env(MACRO_ROWS_HALO_X) * $units) }]
set region [odb::dbRegion_create $block east_group]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { [$codec_box xMax] + $halo }] [$core yMin] [expr { [$bank2_box xMin] - $halo }] [$core yMax]
set members 0
foreach inst [$block getInsts] {
  if { ![string match $::env(EAST_GROUP) [$inst getName]] } {
    continue
  }
  $region addInst $inst
  incr members
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      $region addInst [$iterm getInst]
      incr members
    }
  }
}
utl::info FLW 913 "$members cells of the east group held to the channel east of the codec"
