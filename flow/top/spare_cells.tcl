# Spare cells for metal-only changes stand in groups over every row of the
# top outside the scoreboard's room, each within SPARE_REACH of every point
# of its rows. Inputs are tied low and outputs left open; the scan flop of
# each group takes clk and scan_en like any register and is stitched into
# a chain after this. The cells are FIXED (FIRM in the database), so that
# legalization places the others around them.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr { $::env(SPARE_REACH) * $units }]

# the scoreboard's room, as scoreboard_room.tcl left it
set property [odb::dbStringProperty_find $block scoreboard_room]
if { $property == "NULL" } {
  utl::error FLW 930 "no scoreboard_room on the block; spare cells go in after the room is set"
}
lassign [$property getValue] room_x1 room_y1 room_x2 room_y2
set room [list [expr { round($room_x1 * $units) }] [expr { round($room_y1 * $units) }] \
  [expr { round($room_x2 * $units) }] [expr { round($room_y2 * $units) }]]

# The flow sources step scripts inside a proc, so the procs below take the
# script's tables as arguments or by upvar rather than as globals.
proc in_room { room x y } {
  lassign $room x1 y1 x2 y2
  return [expr { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 }]
}

# free stretches of a row: a list of {low high} in database units
proc subtract { spans low high } {
  set result {}
  foreach span $spans {
    lassign $span a b
    if { $high <= $a || $low >= $b } {
      lappend result $span
      continue
    }
    if { $low > $a } { lappend result [list $a $low] }
    if { $high < $b } { lappend result [list $high $b] }
  }
  return $result
}

# rows
set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set id $row_count
  incr row_count
  set row_x($id) [$box xMin]
  set row_low($id) [$box yMin]
  set row_high($id) [$box yMax]
  set row_end($id) [$box xMax]
  set row_orient($id) [$row getOrient]
  set row_site($id) $site_width
  set row_free($id) [list [list [$box xMin] [$box xMax]]]
  lappend rows_at([$box yMin]) $id
}
set levels [lsort -integer [array names rows_at]]

proc block_rows { x1 y1 x2 y2 } {
  upvar 1 levels levels rows_at rows_at row_high row_high row_free row_free
  foreach level $levels {
    if { $level >= $y2 } {
      break
    }
    foreach id $rows_at($level) {
      if { $row_high($id) > $y1 } {
        set row_free($id) [subtract $row_free($id) $x1 $x2]
      }
    }
  }
}

# obstacles: fixed cells (taps), partitions with their halos, hard
# blockages, the room and the regions of held groups
foreach inst [$block getInsts] {
  if { ![$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if { $halo != "NULL" } {
    block_rows [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
      [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]
  }
  block_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    continue
  }
  set box [$blockage getBBox]
  block_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
block_rows {*}$room
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    block_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Groups are chosen on a coarse sample of the rows, every fourth row level
# and every 4 um, against a reach 4 um short of the limit, which covers the
# sample's spacing and the spread of a group around its candidate point.
set sample [expr { 4 * $units }]
set bucket [expr { 20 * $units }]
set points {}
set level_index 0
foreach level $levels {
  if { $level_index % 4 == 0 } {
    foreach id $rows_at($level) {
      set y [expr { ($row_low($id) + $row_high($id)) / 2 }]
      for { set x [expr { $row_x($id) + $sample / 2 }] } { $x < $row_end($id) } { incr x $sample } {
        if { ![in_room $room $x $y] } {
          set index [llength $points]
          lappend points [list $x $y]
          lappend point_bucket([expr { $x / $bucket }],[expr { $y / $bucket }]) $index
        }
      }
    }
  }
  incr level_index
}

# candidates on every eighth row level, every 8 um of free row
set step [expr { 8 * $units }]
set candidates {}
set level_index 0
foreach level $levels {
  if { $level_index % 8 == 4 || $level_index == 0 } {
    foreach id $rows_at($level) {
      set y [expr { ($row_low($id) + $row_high($id)) / 2 }]
      foreach span $row_free($id) {
        lassign $span low high
        for { set x [expr { $low + $step / 4 }] } { $x < $high } { incr x $step } {
          lappend candidates [list $x $y]
        }
      }
    }
  }
  incr level_index
}

proc near_points { x y radius } {
  upvar 1 bucket bucket point_bucket point_bucket points points
  set found {}
  for { set bx [expr { ($x - $radius) / $bucket }] } { $bx <= ($x + $radius) / $bucket } { incr bx } {
    for { set by [expr { ($y - $radius) / $bucket }] } { $by <= ($y + $radius) / $bucket } { incr by } {
      if { ![info exists point_bucket($bx,$by)] } {
        continue
      }
      foreach index $point_bucket($bx,$by) {
        lassign [lindex $points $index] px py
        if { hypot($px - $x, $py - $y) <= $radius } {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# greedy cover: the candidate that reaches the most points not yet reached
set choose_reach [expr { $reach - 4 * $units }]
set gains {}
set candidate_index 0
foreach candidate $candidates {
  set reached($candidate_index) [near_points {*}$candidate $choose_reach]
  lappend gains [llength $reached($candidate_index)]
  incr candidate_index
}
set uncovered [llength $points]
set chosen_index {}
while { $uncovered > 0 } {
  # gains only fall, so a fresh count that still leads is the best
  set best -1
  while 1 {
    set best -1
    set best_gain 0
    set index 0
    foreach gain $gains {
      if { $gain > $best_gain } {
        set best $index
        set best_gain $gain
      }
      incr index
    }
    if { $best < 0 } {
      break
    }
    set fresh 0
    foreach point $reached($best) {
      if { ![info exists covered($point)] } {
        incr fresh
      }
    }
    lset gains $best $fresh
    if { $fresh == $best_gain } {
      break
    }
  }
  if { $best < 0 } {
    utl::error FLW 931 "$uncovered sample points of the rows have no candidate within reach"
  }
  foreach point $reached($best) {
    if { ![info exists covered($point)] } {
      set covered($point) 1
      incr uncovered -1
    }
  }
  lset gains $best 0
  lappend chosen_index $best
}

# a group chosen early whose points the later ones all reach is dropped
foreach index $chosen_index {
  foreach point $reached($index) {
    incr reach_count($point)
  }
}
set kept {}
foreach index $chosen_index {
  set needed 0
  foreach point $reached($index) {
    if { $reach_count($point) == 1 } {
      set needed 1
      break
    }
  }
  if { $needed } {
    lappend kept [lindex $candidates $index]
  } else {
    foreach point $reached($index) {
      incr reach_count($point) -1
    }
  }
}
set chosen $kept

# Each group takes the first cells of this list: gate kinds of the two
# patches, BUFx6f as their repeaters were, and one scan flop.
set fill_list {
  flop SDFHx1 buf BUFx6f and2 AND2x2 or2 OR2x2 oa332 OA332x1 nand2 NAND2x1
  nor2 NOR2x1 inv INVx1 ao32 AO32x1 aoi21 AOI21x1 buf BUFx6f and2 AND2x2
  or2 OR2x2 oa332 OA332x1 and4 AND4x1 and5 AND5x1 oa22 OA22x2 or3 OR3x1
  buf BUFx6f and2 AND2x2 inv INVx1 ao32 AO32x1 aoi21 AOI21x1 or2 OR2x2
  oa332 OA332x1 buf BUFx6f nand2 NAND2x1 nor2 NOR2x1
}
set group_cells [expr { max(2, round(double($::env(SPARE_CELLS)) / [llength $chosen])) }]
# past its end the list starts again after the flop
set length [expr { [llength $fill_list] / 2 }]
set kinds {}
for { set i 0 } { $i < $group_cells - 1 } { incr i } {
  set entry [expr { $i < $length ? $i : 1 + ($i - 1) % ($length - 1) }]
  lappend kinds [lindex $fill_list [expr { 2 * $entry }]] [lindex $fill_list [expr { 2 * $entry + 1 }]]
}

# clock and scan enable as the nearest register of the core clock has them
set clock_net [[$block findBTerm clk] getNet]
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  if { [[$inst findITerm CLK] getNet] != $clock_net || [[$inst findITerm SE] getNet] == "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y [[$inst findITerm SE] getNet]]
}
if { $flops == {} } {
  utl::error FLW 932 "no scan flop on the clk net to take scan_en from"
}

# the free spot of a row nearest to a point, for a cell of this width
proc nearest_spot { ids x y width } {
  upvar 1 row_site row_site row_x row_x row_low row_low row_high row_high row_free row_free
  set best {}
  foreach id $ids {
    set site $row_site($id)
    set origin $row_x($id)
    set row_y [expr { ($row_low($id) + $row_high($id)) / 2 }]
    foreach span $row_free($id) {
      lassign $span low high
      set low [expr { $origin + (($low - $origin + $site - 1) / $site) * $site }]
      set high [expr { $origin + (($high - $origin) / $site) * $site }]
      if { $high - $low < $width } {
        continue
      }
      set spot [expr { $origin + round(($x - $width / 2.0 - $origin) / $site) * $site }]
      set spot [expr { min(max($spot, $low), $high - $width) }]
      set distance [expr { hypot($spot + $width / 2.0 - $x, $row_y - $y) }]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $id $spot]
      }
    }
  }
  return $best
}

proc master { base } {
  set found [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if { $found == "NULL" } {
    utl::error FLW 933 "no master ${base}_ASAP7_75t_R"
  }
  return $found
}

# A group's cells fill the free sites nearest its point, tie cell and flop
# first; rows more than 20 um away are not searched.
proc place_group { number x y } {
  upvar 1 levels levels rows_at rows_at units units kinds kinds clock_net clock_net flops flops \
    row_site row_site row_x row_x row_low row_low row_high row_high row_free row_free row_orient row_orient
  set block [ord::get_db_block]
  set ids {}
  foreach level $levels {
    if { abs($level - $y) < 20 * $units } {
      lappend ids {*}$rows_at($level)
    }
  }
  set prefix spare_g$number
  set tie_net [odb::dbNet_create $block ${prefix}_tie0]
  set counts [dict create]
  set placed {}
  foreach {kind base} [concat tielo TIELOx1 $kinds] {
    dict incr counts $kind
    set name ${prefix}_$kind
    if { [dict get $counts $kind] > 1 } {
      append name _[dict get $counts $kind]
    }
    set cell_master [master $base]
    set spot [nearest_spot $ids $x $y [$cell_master getWidth]]
    if { $spot == {} } {
      utl::error FLW 934 "no free site for $name within 20 um of its group"
    }
    lassign $spot distance id spot_x
    set inst [odb::dbInst_create $block $cell_master $name]
    $inst setOrient $row_orient($id)
    $inst setLocation $spot_x $row_low($id)
    $inst setPlacementStatus FIRM
    set row_free($id) [subtract $row_free($id) $spot_x [expr { $spot_x + [$cell_master getWidth] }]]
    lappend placed $inst

    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { $kind == "tielo" } {
        if { [$iterm isOutputSignal] } {
          $iterm connect $tie_net
        }
      } elseif { $kind == "flop" && $pin == "CLK" } {
        $iterm connect $clock_net
      } elseif { $kind == "flop" && $pin == "SE" } {
        $iterm connect [nearest_scan_enable $flops $spot_x $row_low($id)]
      } elseif { $kind == "flop" && $pin == "SI" } {
        continue
      } elseif { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
  }

  # The repair after placement gives a tie cell of more than four loads a
  # tie cell for each load, about 880 more cells for these groups, so the
  # group's tie net is kept whole; an ECO that takes a spare lifts this first.
  $tie_net setDoNotTouch 1
  return $placed
}

proc nearest_scan_enable { flops x y } {
  set best {}
  foreach flop $flops {
    lassign $flop fx fy net
    set distance [expr { hypot($fx - $x, $fy - $y) }]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

proc group_centre { cells } {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  return [list [expr { $sum_x / [llength $cells] }] [expr { $sum_y / [llength $cells] }]]
}

# groups numbered from west to east
set number 0
set chosen [lsort -real -index 0 [lsort -real -index 1 $chosen]]
set centres {}
foreach point $chosen {
  incr number
  set cells($number) [place_group $number {*}$point]
  lappend centres [group_centre $cells($number)]
}

# Every row is then measured from the groups' centres, each row level at
# every 2 um; a point still out of reach gets a group of its own.
proc worst_point { } {
  upvar 1 units units levels levels rows_at rows_at row_low row_low row_high row_high row_x row_x \
    row_end row_end room room centres centres
  set step [expr { 2 * $units }]
  set worst {}
  foreach level $levels {
    foreach id $rows_at($level) {
      set y [expr { ($row_low($id) + $row_high($id)) / 2.0 }]
      set xs {}
      for { set x $row_x($id) } { $x < $row_end($id) } { incr x $step } {
        lappend xs $x
      }
      lappend xs $row_end($id)
      foreach x $xs {
        if { [in_room $room $x $y] } {
          continue
        }
        set nearest {}
        foreach centre $centres {
          lassign $centre cx cy
          set distance [expr { hypot($cx - $x, $cy - $y) }]
          if { $nearest == {} || $distance < $nearest } {
            set nearest $distance
          }
        }
        if { $worst == {} || $nearest > [lindex $worst 0] } {
          set worst [list $nearest $x $y]
        }
      }
    }
  }
  return $worst
}

set worst [worst_point]
while { [lindex $worst 0] > $reach } {
  lassign $worst distance x y
  set best {}
  foreach candidate $candidates {
    set candidate_distance [expr { hypot([lindex $candidate 0] - $x, [lindex $candidate 1] - $y) }]
    if { $best == {} || $candidate_distance < [lindex $best 0] } {
      set best [list $candidate_distance $candidate]
    }
  }
  incr number
  set cells($number) [place_group $number {*}[lindex $best 1]]
  lappend centres [group_centre $cells($number)]
  set worst [worst_point]
}

# the list of groups for the spare check, beside the scan chains
set list_file [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $list_file "reach [expr { $reach / double($units) }] room $room_x1 $room_y1 $room_x2 $room_y2"
set total 0
for { set group 1 } { $group <= $number } { incr group } {
  lassign [lindex $centres [expr { $group - 1 }]] cx cy
  puts $list_file [format "group spare_g%d %.3f %.3f" $group [expr { $cx / $units }] [expr { $cy / $units }]]
  foreach inst $cells($group) {
    puts $list_file "cell [$inst getName] [[$inst getMaster] getName]"
    incr total
  }
}
close $list_file
utl::info FLW 935 [format "%d spare cells in %d groups of %d, every row within %.1f um of a group" \
  $total $number [expr { [llength $kinds] / 2 + 1 }] [expr { [lindex $worst 0] / $units }]]
