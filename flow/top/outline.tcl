# die of the top: the partitions in one row, the channels between them, and
# rows for the top's own cells at LOGIC_UTILIZATION in the west block and
# the hub; strips above and below the partitions for the wires into the
# partitions' pins
set block [ord::get_db_block]
set db [ord::get_db]

# settings of the place-and-route tool that the make include gives, which
# the database keeps for every later step
if { [info exists ::env(TOOL_SETTINGS_TCL)] && $::env(TOOL_SETTINGS_TCL) != "" } {
  source $::env(TOOL_SETTINGS_TCL)
}
set units [$block getDbUnitsPerMicron]

# The floorplan step's timing repair sizes and swaps cells before any later
# step reads the cell restrictions, and on layout S2 it left 2,735 cells of
# the barred xp family in the top's final netlist.
set_dont_use $::env(DONT_USE_CELLS)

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

# The writeback bus's last two stages, their registers as scan flops and
# the gate before each, stand in the north strip between the codec's and
# bank 2's writeback pins, so their area is not part of the hub's. The
# channel east of the codec is a plain one.
set group_area 0.0
foreach inst [$block getInsts] {
  set member 0
  foreach pattern $::env(WRITEBACK_GROUP) {
    if { [string match $pattern [$inst getName]] } {
      set member 1
    }
  }
  if { !$member } {
    continue
  }
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set group_area [expr { $group_area + [um2 $master] }]
  set data [$inst findITerm D]
  if { $data == "NULL" || [$data getNet] == "NULL" } {
    continue
  }
  foreach iterm [[$data getNet] getITerms] {
    if { [$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
      set group_area [expr { $group_area + [um2 [[$iterm getInst] getMaster]] }]
    }
  }
}
set east_channel $::env(CHANNEL_WIDTH)
set group_width [expr { $group_area / ($::env(LOGIC_UTILIZATION) / 100.0) / ($::env(NORTH_STRIP_HEIGHT) - $::env(MACRO_ROWS_HALO_Y)) }]

set logic_width [expr { ($area - $group_area) / ($::env(LOGIC_UTILIZATION) / 100.0) / $core_height }]
set west_width [expr { $logic_width * $west_register_area / $register_area }]
set west_width [expr { ceil($west_width / $site_width) * $site_width }]
set hub_width [expr { ceil(($logic_width - $west_width) / $site_width) * $site_width }]

# The quad and result pins stand over the hub and the north strip beside
# it, PIPE_PIN_TRACKS M5 tracks apart, so they set no width of their own.
set pipe_pins 0
foreach bterm [$block getBTerms] {
  if { [string match quad_* [$bterm getName]] || [string match result_* [$bterm getName]] } {
    incr pipe_pins
  }
}
set track_pitch [expr { [[[ord::get_db_tech] findLayer M5] getPitch] / double($units) }]
set pipe_span [expr { $pipe_pins * $::env(PIPE_PIN_TRACKS) * $track_pitch }]

# three channels between the five partitions, and one site for the track
# snap of the partitions
set channels [expr { 2 * $::env(CHANNEL_WIDTH) + $east_channel }]
set core_width [expr { $west_width + $partitions_width + $hub_width + $channels + $site_width }]
set core_width [expr { ceil($core_width / $site_width) * $site_width }]

# Where TOP_WIDTH fixes the die (the chip places the top from the abstract
# of its release), the hub takes the width that is left, and the top's own
# cells may fill it at most one point over LOGIC_UTILIZATION.
if { [info exists ::env(TOP_WIDTH)] && $::env(TOP_WIDTH) != "" } {
  set fixed_core [expr { $::env(TOP_WIDTH) - 2 * $margin }]
  set sites [expr { $fixed_core / $site_width }]
  if { abs($sites - round($sites)) > 1e-6 } {
    utl::error FLW 942 "TOP_WIDTH $::env(TOP_WIDTH) leaves a core of $fixed_core um, not whole sites of $site_width um"
  }
  set logic_room [expr { $fixed_core - $partitions_width - $channels - $site_width }]
  set utilization [expr { 100.0 * ($area - $group_area) / ($logic_room * $core_height) }]
  if { $utilization > $::env(LOGIC_UTILIZATION) + 1.0 } {
    utl::error FLW 943 [format "the top's cells fill %.2f%% of the rows that a die %s um wide leaves, over %s%% + 1" \
      $utilization $::env(TOP_WIDTH) $::env(LOGIC_UTILIZATION)]
  }
  utl::info FLW 944 [format "die fixed at %s um wide: the top's cells fill %.2f%% of the west block and hub rows (%.2f um wide by their area)" \
    $::env(TOP_WIDTH) $utilization [expr { $core_width + 2 * $margin }]]
  set core_width $fixed_core
}

set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

# the partitions' step reads the widths of the west block and of the east
# group's channel from the block
odb::dbStringProperty_create $block west_block_width [format "%.3f" $west_width]
odb::dbStringProperty_create $block east_channel_width [format "%.3f" $east_channel]
odb::dbStringProperty_create $block east_group_width [format "%.3f" $group_width]
utl::info FLW 941 [format "top's cells %.0f um2 with scan, west block %.2f um (%.0f%% of the registers), hub %.2f um (pipe pins %.1f um), writeback group %.0f um2 over %.2f um of the north strip, die %s (%.2f:1)" \
  $area $west_width [expr { 100.0 * $west_register_area / $register_area }] $hub_width $pipe_span $group_area $group_width \
  $::env(DIE_AREA) [expr { $die_width / $die_height }]]
