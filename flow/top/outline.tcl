# die of the top: the partitions in one row, the channels between them, and
# rows for the top's own cells at LOGIC_UTILIZATION in the west block and
# the hub; strips above and below the partitions for the wires into the
# partitions' pins
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc um2 { master } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / ($units * $units) }]
}

# Each DFFHQN becomes the SDFH of its drive after the floorplan, so the
# rows are sized for the scan flops. The west block takes the share of the
# register area that its modules hold.
set partitions_width 0.0
set partition_height 0.0
set area 0.0
set register_area 0.0
set west_register_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set partitions_width [expr { $partitions_width + [$master getWidth] / double($units) }]
    set partition_height [expr { max($partition_height, [$master getHeight] / double($units)) }]
    continue
  }
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr { $area + [um2 $master] }]
  if { [$master isSequential] } {
    set register_area [expr { $register_area + [um2 $master] }]
    foreach module $::env(WEST_BLOCK_MODULES) {
      if { [string match $module.* [$inst getName]] } {
        set west_register_area [expr { $west_register_area + [um2 $master] }]
      }
    }
  }
}

foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { [$site getWidth] / double($units) }]
set row_height [expr { [$site getHeight] / double($units) }]
set margin $::env(CORE_MARGIN)

set rows [expr { int(ceil(($partition_height + $::env(SOUTH_STRIP_HEIGHT) + $::env(NORTH_STRIP_HEIGHT)) / $row_height)) }]
set core_height [expr { $rows * $row_height }]

# The channel between the codec and bank 2 holds the writeback bus's east
# group: its registers, as scan flops, and the select before each, at the
# logic's utilization, inside the rows that the partitions' halos leave.
set group_area 0.0
foreach inst [$block getInsts] {
  if { ![string match $::env(EAST_GROUP) [$inst getName]] } {
    continue
  }
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set group_area [expr { $group_area + [um2 $master] }]
  set data [[$inst findITerm D] getNet]
  foreach iterm [$data getITerms] {
    if { [$iterm isOutputSignal] } {
      set group_area [expr { $group_area + [um2 [[$iterm getInst] getMaster]] }]
    }
  }
}
set east_channel [expr { $group_area / ($::env(LOGIC_UTILIZATION) / 100.0) / $core_height + 2 * $::env(MACRO_ROWS_HALO_X) }]
set east_channel [expr { max($::env(CHANNEL_WIDTH), ceil($east_channel / $site_width) * $site_width) }]
if { $east_channel > 12 } {
  utl::error FLW 942 "the channel of the east group would be $east_channel um, over the plan's 12 um"
}

set logic_width [expr { ($area - $group_area) / ($::env(LOGIC_UTILIZATION) / 100.0) / $core_height }]
set west_width [expr { $logic_width * $west_register_area / $register_area }]
set west_width [expr { ceil($west_width / $site_width) * $site_width }]
set hub_width [expr { ceil(($logic_width - $west_width) / $site_width) * $site_width }]

# The quad and result pins stand over the hub, PIPE_PIN_TRACKS M5 tracks
# apart, so the hub is at least as wide as they need.
set pipe_pins 0
foreach bterm [$block getBTerms] {
  if { [string match quad_* [$bterm getName]] || [string match result_* [$bterm getName]] } {
    incr pipe_pins
  }
}
set track_pitch [expr { [[[ord::get_db_tech] findLayer M5] getPitch] / double($units) }]
set pipe_span [expr { $pipe_pins * $::env(PIPE_PIN_TRACKS) * $track_pitch }]
set hub_width [expr { max($hub_width, ceil($pipe_span / $site_width) * $site_width) }]

# three channels between the five partitions, and one site for the track
# snap of the partitions
set channels [expr { 2 * $::env(CHANNEL_WIDTH) + $east_channel }]
set core_width [expr { $west_width + $partitions_width + $hub_width + $channels + $site_width }]
set core_width [expr { ceil($core_width / $site_width) * $site_width }]

set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

# the partitions' step reads the widths of the west block and of the east
# group's channel from the block
odb::dbStringProperty_create $block west_block_width [format "%.3f" $west_width]
odb::dbStringProperty_create $block east_channel_width [format "%.3f" $east_channel]
utl::info FLW 941 [format "top's cells %.0f um2 with scan, west block %.2f um (%.0f%% of the registers), hub %.2f um (pipe pins %.1f um), east group %.0f um2 in a channel of %.2f um, die %s (%.2f:1)" \
  $area $west_width [expr { 100.0 * $west_register_area / $register_area }] $hub_width $pipe_span $group_area $east_channel \
  $::env(DIE_AREA) [expr { $die_width / $die_height }]]
