set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc location { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# memory clock pins onto the register tree: each takes the net of the leaf
# buffer nearest to it, or of the buffer SRAM_CLOCK_LEVELS above that one,
# so that the memory is clocked earlier by as many buffers and its inputs
# gain that much hold slack
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net == "NULL" } {
    continue
  }
  set driver [driver_of $net]
  if { $driver != "NULL" && ![[$driver getMaster] isBlock] } {
    dict set leaves $driver [location [$driver getBBox]]
  }
}
if { [dict size $leaves] == 0 } {
  utl::error FLW 951 "the clock tree has no leaf buffers"
}

set property [odb::dbStringProperty_find $block sram_clock_pins]
set taken_pins [expr { $property == "NULL" ? {} : [$property getValue] }]
foreach taken $taken_pins {
  lassign $taken inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [location [$iterm getBBox]] x y
  set nearest ""
  foreach { driver place } $leaves {
    set distance [expr { abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) }]
    if { $nearest == "" || $distance < $closest } {
      set nearest $driver
      set closest $distance
    }
  }
  foreach candidate [$nearest getITerms] {
    if { [$candidate isOutputSignal] } {
      set net [$candidate getNet]
    }
  }
  for { set level 0 } { $level < $::env(SRAM_CLOCK_LEVELS) } { incr level } {
    set driver [driver_of $net]
    set input "NULL"
    foreach candidate [$driver getITerms] {
      if { [$candidate isInputSignal] && [$candidate getNet] != "NULL" } {
        set input [$candidate getNet]
      }
    }
    if { $input == "NULL" || [driver_of $input] == "NULL" } {
      break
    }
    set net $input
  }
  $iterm connect $net
  utl::info FLW 952 "$inst_name/$pin_name on [$net getName], [expr { $closest / 1000.0 }] um from the nearest leaf buffer"
}

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# The scan enable is left free, so that the chains' shift paths get their
# hold repair along with the functional paths.
unset_case_analysis [get_ports scan_en]

# Both sign-off modes hold scan_en constant by case analysis (0 in func,
# 1 in shift), so no mode times a path that starts at it; freed here for
# the hold repair of the shift paths, it must not draw setup repair
# towards a 1 GHz scan enable across the die.
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
