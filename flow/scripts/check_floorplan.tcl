# CHECK_STAGE floorplan holds the floorplan database to its utilization,
# macros and supply pins, CHECK_STAGE place the placed one to its keep-outs,
# pins and scan chains
source $::env(SCRIPTS_DIR)/load.tcl
if { $::env(CHECK_STAGE) == "floorplan" } {
  load_design 2_floorplan.odb 2_floorplan.sdc
} else {
  load_design 3_place.odb 3_place.sdc
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

# A miss that the pending list names, under floorplan-LEVEL-CHECK, is shown
# as open and does not fail the run; a pending row that no longer misses
# does.
set ::pending {}
if { [info exists ::env(PENDING_FILE)] && [file exists $::env(PENDING_FILE)] } {
  set file [open $::env(PENDING_FILE)]
  foreach line [split [read $file] \n] {
    if { [regexp {^(\S+)} $line -> key] } {
      lappend ::pending $key
    }
  }
  close $file
}
set ::passed_keys {}

proc result { passed name detail } {
  set key floorplan-$::env(DESIGN_NICKNAME)-$name
  if { $passed } {
    puts "PASS $name: $detail"
    lappend ::passed_keys $key
  } elseif { [lsearch -exact $::pending $key] >= 0 } {
    puts "OPEN $name: $detail (pending as $key)"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

proc limit { key } {
  set file [open $::env(LIMITS_FILE)]
  set text [read $file]
  close $file
  if { ![regexp "(?n)^$key *= *\"?(\[^\"\n\]*)\"?" $text -> value] } {
    utl::error FLW 930 "$::env(LIMITS_FILE) has no $key"
  }
  return $value
}

# a goal's bound in the limits file, such as the die area's maximum
proc goal { figure bound } {
  set file [open $::env(LIMITS_FILE)]
  set text [read $file]
  close $file
  foreach entry [lrange [split $text "\["] 1 end] {
    if { [regexp "(?n)^figure *= *\"$figure\"" [string range $entry [string first "\n" $entry] end]] \
      && [regexp "(?n)^$bound *= *(\\S+)" [string range $entry [string first "\n" $entry] end] -> value] } {
      return $value
    }
  }
  utl::error FLW 931 "$::env(LIMITS_FILE) has no goal $bound on $figure"
}

proc macros { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found $inst
    }
  }
  return $found
}

proc overlaps { a b } {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}

proc layer_number { name } {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# edge of the die that a port lies on
proc port_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set distances [list \
    north [expr { [$die yMax] - [$box yMax] }] \
    south [expr { [$box yMin] - [$die yMin] }] \
    west [expr { [$box xMin] - [$die xMin] }] \
    east [expr { [$die xMax] - [$box xMax] }]]
  set best ""
  foreach { edge distance } $distances {
    if { $best == "" || $distance < $nearest } {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

proc port_layer { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

# the side of a macro that holds its signal pins, as placed
proc pin_side { inst } {
  set master [$inst getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr { $sum + ([$box xMin] + [$box xMax]) / 2.0 }]
    incr count
  }
  set mean [expr { $sum / $count }]
  set west_side [expr { $mean < [$master getWidth] / 2.0 }]
  if { [$inst getOrient] == "MY" || [$inst getOrient] == "R180" } {
    set west_side [expr { !$west_side }]
  }
  return [expr { $west_side ? "west" : "east" }]
}

# routing layers
set top_layer [limit top_layer]
set max_layer [setting MAX_ROUTING_LAYER]
result [expr { $max_layer == $top_layer }] routing_layers \
  "signal routing up to $max_layer, specification's top layer $top_layer"

if { $::env(CHECK_STAGE) == "floorplan" } {

  # outline: aspect ratio and die area
  if { [setting DIE_ASPECT_RANGE] != "" } {
    lassign [setting DIE_ASPECT_RANGE] low high
    set width [expr { [$die dx] / double($units) }]
    set height [expr { [$die dy] / double($units) }]
    set ratio [expr { $width / $height }]
    result [expr { $ratio >= $low && $ratio <= $high }] aspect_ratio \
      [format "die %.2f x %.2f um, %.2f:1 against %s:1 to %s:1" $width $height $ratio $low $high]
    set area_limit [goal die_area_um2 max]
    result [expr { $width * $height <= $area_limit }] die_area \
      [format "%.0f um2 against %s um2 at most" [expr { $width * $height }] $area_limit]
  }

  # starting utilization: netlist, taps and macros over the core
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set utilization [expr { 100.0 * $area / ([$core dx] * double([$core dy])) }]
  set target [setting START_UTILIZATION]
  set tolerance [setting START_UTILIZATION_TOLERANCE 3]
  if { $target != "" } {
    result [expr { abs($utilization - $target) <= $tolerance }] start_utilization \
      [format "%.1f%% against %s%% +- %s" $utilization $target $tolerance]
  } else {
    puts [format "INFO start_utilization: %.1f%%, the level has no starting figure" $utilization]
  }

  # macros: inside the core, fixed, apart, pins facing the logic
  set logic_room [expr { int(5.0 * $units) }]
  foreach inst [macros] {
    set box [$inst getBBox]
    set name [$inst getName]
    set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
    result [expr { $inside && [$inst isFixed] }] macro_placed "$name at [$inst getOrient], fixed and inside the core"

    # a partition at the top keeps the orientation it was laid out in
    if { [setting MACRO_ORIENTATION facing] == "R0" } {
      result [expr { [$inst getOrient] == "R0" }] macro_orientation "$name at [$inst getOrient], not mirrored"
      continue
    }

    set side [pin_side $inst]
    if { $side == "west" } {
      set facing [odb::Rect [expr { [$box xMin] - $logic_room }] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set facing [odb::Rect [$box xMax] [$box yMin] [expr { [$box xMax] + $logic_room }] [$box yMax]]
    }
    set clear [expr { [$facing xMin] >= [$core xMin] && [$facing xMax] <= [$core xMax] }]
    foreach other [macros] {
      if { $other != $inst && [overlaps $facing [$other getBBox]] } {
        set clear 0
      }
    }
    result $clear macro_orientation "$name has its pins on the $side side, facing logic"
  }

  # M5 straps of both supplies across every SRAM
  foreach inst [macros] {
    if { [setting MACRO_ORIENTATION facing] == "R0" } {
      continue
    }
    set box [$inst getBBox]
    set straps {}
    foreach net {VDD VSS} {
      set count 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if { ![$wire isVia] && [[$wire getTechLayer] getName] == "M5" && [overlaps $box [$wire getBox]] } {
            incr count
          }
        }
      }
      lappend straps $count
    }
    result [expr { [tcl::mathfunc::min {*}$straps] >= 2 }] sram_straps \
      "[$inst getName] crossed by [lindex $straps 0] VDD and [lindex $straps 1] VSS M5 straps"
  }

  # supply pins on the specification's top supply layer
  set supply_layer [limit top_supply_layer]
  foreach net {VDD VSS} {
    set layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
      lappend layers [port_layer $bterm]
    }
    set layers [lsort -unique $layers]
    result [expr { $layers == [list $supply_layer] }] supply_pins "$net pins on $layers, specification's $supply_layer"
  }
} else {

  # keep-outs around the macros
  set halo_x [expr { int([setting MACRO_ROWS_HALO_X 0] * $units) }]
  set halo_y [expr { int([setting MACRO_ROWS_HALO_Y 0] * $units) }]
  set intruders 0
  foreach inst [macros] {
    set box [$inst getBBox]
    set keep_out [odb::Rect [expr { [$box xMin] - $halo_x + 1 }] [expr { [$box yMin] - $halo_y + 1 }] \
      [expr { [$box xMax] + $halo_x - 1 }] [expr { [$box yMax] + $halo_y - 1 }]]
    foreach cell [$block getInsts] {
      if { ![[$cell getMaster] isBlock] && [overlaps $keep_out [$cell getBBox]] } {
        incr intruders
      }
    }
  }
  result [expr { $intruders == 0 }] macro_keep_out "$intruders cells within the macros' halo"

  # spare room held for later cells, where the flow kept some
  set room [odb::dbStringProperty_find $block scoreboard_room]
  if { $room != "NULL" } {
    lassign [$room getValue] x_min y_min x_max y_max limit
    set box [odb::Rect [expr { int($x_min * $units) }] [expr { int($y_min * $units) }] \
      [expr { int($x_max * $units) }] [expr { int($y_max * $units) }]]
    set cell_area 0.0
    foreach cell [$block getInsts] {
      set cell_box [$cell getBBox]
      if { ![[$cell getMaster] isBlock] && [overlaps $box $cell_box] } {
        set cell_area [expr { $cell_area + double([$cell_box dx]) * [$cell_box dy] }]
      }
    }
    set density [expr { 100.0 * $cell_area / ([$box dx] * double([$box dy])) }]
    set tolerance [setting SPARE_ROOM_TOLERANCE 5]
    result [expr { $density <= $limit + $tolerance }] spare_room \
      [format "%.1f%% of the scoreboard's box (%.1f %.1f) (%.1f %.1f) filled, limit %s%% + %s" \
        $density $x_min $y_min $x_max $y_max $limit $tolerance]
  }

  # pin sides and layers: PIN_SIDES pairs a port pattern with its edge,
  # first match wins
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] != "SIGNAL" && [$bterm getSigType] != "CLOCK" } {
      continue
    }
    set name [$bterm getName]
    set expected ""
    foreach rule [setting PIN_SIDES] {
      lassign [split $rule :] pattern edge
      if { [string match $pattern $name] } {
        set expected $edge
        break
      }
    }
    set layer [port_layer $bterm]
    if { $expected == "" || [port_edge $bterm] != $expected || [layer_number $layer] > [layer_number $top_layer] } {
      lappend misplaced "$name ([port_edge $bterm] $layer)"
    }
  }
  result [expr { [llength $misplaced] == 0 }] pin_sides \
    "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 9]"

  # bank pins over the logic between the sram columns
  if { [setting PINS_BETWEEN_MACROS 0] } {
    set west [$die xMin]
    set east [$die xMax]
    set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
    foreach inst [macros] {
      set box [$inst getBBox]
      if { [$box xMax] < $middle } {
        set west [expr { max($west, [$box xMax]) }]
      } else {
        set east [expr { min($east, [$box xMin]) }]
      }
    }
    set outside 0
    foreach bterm [$block getBTerms] {
      set box [$bterm getBBox]
      if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" && ([$box xMin] < $west || [$box xMax] > $east) } {
        incr outside
      }
    }
    result [expr { $outside == 0 }] pins_between_macros "$outside pins over the sram columns"
  }

  # quad and result pins in pipe order, pipe 0 westmost, two M5 tracks
  # apart or more
  if { [setting PIPE_PINS 0] } {
    set widths [dict create]
    foreach bterm [$block getBTerms] {
      if { [regexp {^((quad|result)_\w+)\[(\d+)\]$} [$bterm getName] -> bus - bit] } {
        dict incr widths $bus
      }
    }
    set west_of {}
    set east_of {}
    set xs {}
    foreach bterm [$block getBTerms] {
      if { ![regexp {^((quad|result)_\w+)\[(\d+)\]$} [$bterm getName] -> bus - bit] } {
        continue
      }
      set pipe [expr { $bit / ([dict get $widths $bus] / 4) }]
      set box [$bterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend xs $x
      if { ![dict exists $west_of $pipe] || $x < [dict get $west_of $pipe] } { dict set west_of $pipe $x }
      if { ![dict exists $east_of $pipe] || $x > [dict get $east_of $pipe] } { dict set east_of $pipe $x }
    }
    set ordered 1
    for { set pipe 0 } { $pipe < 3 } { incr pipe } {
      if { [dict get $east_of $pipe] >= [dict get $west_of [expr { $pipe + 1 }]] } {
        set ordered 0
      }
    }
    set xs [lsort -integer $xs]
    set closest [expr { [lindex $xs end] - [lindex $xs 0] }]
    for { set i 1 } { $i < [llength $xs] } { incr i } {
      set closest [expr { min($closest, [lindex $xs $i] - [lindex $xs [expr { $i - 1 }]]) }]
    }
    set span [expr { ([lindex $xs end] - [lindex $xs 0]) / double($units) }]
    set pitch [expr { $closest / double($units) }]
    result [expr { $ordered && $pitch >= 2 * 0.048 }] pipe_pins \
      [format "%d pins in %s pipe order over %.1f um, %.3f um apart at least" [llength $xs] \
        [expr { $ordered ? "their" : "no" }] $span $pitch]
  }

  # scan chains: followed from each scan_in through buffers and inverters
  # to scan_out, one clock each, every scan flop on exactly one chain
  set seen [dict create]
  foreach chain [setting SCAN_CHAINS] {
    lassign [split $chain :] index clock
    set clocked [dict create]
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      dict set clocked [[sta::sta_to_db_inst $cell] getName] 1
    }

    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set out_port [$block findBTerm scan_out\[$index\]]
    set length 0
    set inversions 0
    set foreign 0
    set broken ""
    set last ""
    while { 1 } {
      set pending [list [list $net 0]]
      set next {}
      set reaches_out 0
      while { [llength $pending] } {
        lassign [lindex $pending 0] visit parity
        set pending [lrange $pending 1 end]
        if { [lsearch [$visit getBTerms] $out_port] >= 0 } {
          set reaches_out 1
          set out_parity $parity
        }
        foreach iterm [$visit getITerms] {
          set master [[$iterm getInst] getMaster]
          set pin [[$iterm getMTerm] getName]
          if { [string match SDFH* [$master getName]] && $pin == "SI" } {
            lappend next [list [$iterm getInst] $parity]
          } elseif { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]] } {
            foreach output [[$iterm getInst] getITerms] {
              if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
                lappend pending [list [$output getNet] [expr { $parity ^ [string match INV* [$master getName]] }]]
              }
            }
          }
        }
      }
      if { [llength $next] == 0 && $reaches_out } {
        incr inversions $out_parity
        break
      }
      if { [llength $next] != 1 } {
        set broken "[llength $next] scan inputs after [expr { $last == "" ? "scan_in" : $last }]"
        break
      }
      lassign [lindex $next 0] flop parity
      set last [$flop getName]
      if { [dict exists $seen $last] } {
        set broken "$last is on two chains"
        break
      }
      dict set seen $last 1
      if { ![dict exists $clocked $last] } {
        incr foreign
      }
      incr length
      incr inversions [expr { $parity + 1 }]
      set net [[$flop findITerm QN] getNet]
    }
    result [expr { $broken == "" }] scan_chain_$index "$length flops from scan_in\[$index\] to scan_out\[$index\] $broken"
    result [expr { $foreign == 0 }] scan_clock_$index "$foreign flops not clocked by $clock"
    set last_excluded [setting SCAN_NOT_LAST "*stage1*"]
    result [expr { ![string match $last_excluded $last] }] scan_end_$index "chain ends on $last, [expr { $inversions % 2 ? "inverting" : "not inverting" }]"
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      incr scan_flops
    }
  }
  result [expr { $scan_flops == [dict size $seen] }] scan_coverage "[dict size $seen] of $scan_flops scan flops on chains"

  # every other scan input feeds a partition's chain, through buffers or
  # the inverter pairs that timing repair puts on long wires
  set own {}
  foreach chain [setting SCAN_CHAINS] {
    lappend own scan_in\[[lindex [split $chain :] 0]\]
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![string match scan_in* $name] || [lsearch -exact $own $name] >= 0 } {
      continue
    }
    set feeds_block 0
    set pending [list [$bterm getNet]]
    while { [llength $pending] && !$feeds_block } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if { [$master isBlock] } {
          set feeds_block 1
        } elseif { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [$master getName]] } {
          foreach output [[$iterm getInst] getITerms] {
            if { [$output isOutputSignal] } {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    result $feeds_block scan_port "$name feeds a partition's chain"
  }

  # the scan enable reaches every scan flop, true, through a buffer tree
  set largest 0
  set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
  set enabled 0
  set inverted 0
  while { [llength $pending] } {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    set largest [expr { max($largest, [llength [$net getITerms]] - 1) }]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [list [$output getNet] [expr { $parity ^ [string match INV* [$master getName]] }]]
          }
        }
      } elseif { [[$iterm getMTerm] getName] == "SE" && [string match SDFH* [$master getName]] } {
        if { $parity } { incr inverted } else { incr enabled }
      }
    }
  }
  set fanout_limit [setting SCAN_ENABLE_FANOUT 64]
  result [expr { $enabled == $scan_flops && $largest <= $fanout_limit }] scan_enable_tree \
    "$enabled of $scan_flops scan enables reached, $inverted inverted, largest fanout $largest (limit $fanout_limit)"
}

foreach key $::pending {
  if { [lsearch -exact $::passed_keys $key] >= 0 } {
    puts "FAIL pending: $key no longer misses, so its row must go"
    incr failures
  }
}

puts "$failures checks failed"
if { $failures } {
  exit 1
}
