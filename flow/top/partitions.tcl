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

# The writeback bus's last two stages, the east group that selects between
# banks 2 and 3 and the final stage that feeds the codec, stand in the
# north strip between the codec's writeback data pins and bank 2's, so that
# the 256-bit beats of banks 2 and 3 never cross the codec to the hub and
# back. Each register and the gate before it join the group's region, a
# band of GROUP_BAND_HEIGHT along the top of the strip: the placer kept
# other cells out of a region over the strip's whole height, and the
# repeaters of the wires that pass over the codec stood in a column at its
# west end, across which global routing overflowed.
proc pin_span { inst_name pattern } {
  set xs {}
  foreach iterm [[find_partition $inst_name] getITerms] {
    if { [string match $pattern [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
  if { $xs == {} } {
    utl::error FLW 914 "no pins $pattern on $inst_name"
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

proc hold_group { name patterns west east { below 0 } { height "" } } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block ${name}_group]
  $region setRegionType INCLUSIVE
  if { $height == "" } {
    set height $::env(GROUP_BAND_HEIGHT)
  }
  set top [expr { [[$block getCoreArea] yMax] - int($below * $units) }]
  odb::dbBox_create $region $west [expr { $top - int($height * $units) }] $east $top
  set members 0
  foreach inst [$block getInsts] {
    set member 0
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        set member 1
      }
    }
    if { !$member || [$inst getRegion] != "NULL" } {
      continue
    }
    $region addInst $inst
    incr members
    set data [$inst findITerm D]
    if { $data == "NULL" || [$data getNet] == "NULL" } {
      continue
    }
    foreach iterm [[$data getNet] getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [$driver getRegion] == "NULL" && ![[$driver getMaster] isBlock] } {
        $region addInst $driver
        incr members
      }
    }
  }
  if { $members == 0 } {
    utl::error FLW 917 "no cells of the $name group match $patterns"
  }
  utl::info FLW 913 [format "%d cells of the %s group held from x %.1f to %.1f um, y %.1f to %.1f um" \
    $members $name [expr { $west / double($units) }] [expr { $east / double($units) }] \
    [expr { $top / double($units) - $height }] [expr { $top / double($units) }]]
}

set west [lindex [pin_span u_codec wb_data*] 0]
set east [lindex [pin_span u_bank2 wb_data*] 0]
hold_group writeback $::env(WRITEBACK_GROUP) $west $east

# The registers that feed the register file's counters (the banks' event
# stage and the scoreboard's stencil waits) stand in a band of the north
# strip at its west end, above the register file. Each counter adds its
# event bit through a ripple carry of 24 gates (about 630 ps at the slow
# corner), and where the placement left these registers between the banks
# and the register file, up to 494 um from it, the wire came on top of
# that carry (run U1 of the record Top layout recovery: u_event_stage.q[10]
# to u_regfile.hits_q[95], 8.8 ps short at sign-off). Here the wire lies
# in the stage before, from the banks' pins, which has no logic.
set counter_west [$core xMin]
set counter_east [expr { $counter_west + round($::env(COUNTER_EVENT_SPAN) * $units) }]
hold_group counter_event $::env(COUNTER_EVENT_GROUP) $counter_west $counter_east

# The counters themselves stand in a band just below, so that each 32-bit
# counter's carry is short as well. Left to the placer, the bits of one
# counter spread over the west block's whole width (0.6 to 291 um) and its
# carry ran east and back: u_event_stage.q[9] to u_regfile.hits_q[63] took
# 110 ps of repeaters before the carry and missed by 33 ps in the flow.
# The band keeps clear of the west edge, whose AHB-Lite and scan pins (108
# of them between y 120 and 160 um) reach the core through it: against the
# edge, detailed routing was left with 410 violations at x 0 to 10 um.
set counters_west [expr { $counter_west + round($::env(COUNTERS_EDGE_CLEARANCE) * $units) }]
set counters_east [expr { $counters_west + round($::env(COUNTERS_SPAN) * $units) }]
hold_group counters $::env(COUNTERS_GROUP) $counters_west $counters_east \
  $::env(GROUP_BAND_HEIGHT) $::env(COUNTERS_BAND_HEIGHT)

# The strips above and below the partitions keep rows for repeaters next to
# the partitions' pins, but a low density limit through global placement
# keeps the hub's logic from thinning out along them. The stretches of the
# north strip under the writeback group and under the counters' bands keep
# their full rows: with the limit over the counters' band, global placement
# found 125 of the 183 um2 that its cells need.
set strip_density $::env(STRIP_DENSITY)
set full_rows [list [list $west $east] [list $counter_west $counters_east]]
foreach name $order {
  set box [[find_partition $name] getBBox]
  foreach { y_low y_high } [list [$core yMin] [$box yMin] [$box yMax] [$core yMax]] {
    set spans [list [list [$box xMin] [$box xMax]]]
    if { $y_low == [$box yMax] } {
      foreach cut $full_rows {
        lassign $cut cut_low cut_high
        set kept {}
        foreach span $spans {
          lassign $span x_low x_high
          if { $cut_low > $x_low } {
            lappend kept [list $x_low [expr { min($cut_low, $x_high) }]]
          }
          if { $cut_high < $x_high } {
            lappend kept [list [expr { max($cut_high, $x_low) }] $x_high]
          }
        }
        set spans $kept
      }
    }
    foreach span $spans {
      lassign $span x_low x_high
      if { $x_high <= $x_low } {
        continue
      }
      create_blockage -region [list [expr { $x_low / double($units) }] [expr { $y_low / double($units) }] \
        [expr { $x_high / double($units) }] [expr { $y_high / double($units) }]] -max_density $strip_density
    }
  }
}
