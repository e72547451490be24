source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set faults {}

# timing
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1

# area over the core, macros and taps included
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / pow([$block getDbUnitsPerMicron], 2) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]

# endpoints without a constraint, but for those UNCONSTRAINED_ALLOWED
# names with its reason in the level's settings
set allowed [expr { [info exists ::env(UNCONSTRAINED_ALLOWED)] ? $::env(UNCONSTRAINED_ALLOWED) : "" }]
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
foreach line [split $unconstrained \n] {
  if { ![regexp {^  (\S+)$} $line -> pin] } {
    continue
  }
  set excused 0
  foreach pattern $allowed {
    if { [string match $pattern $pin] } {
      set excused 1
    }
  }
  if { $excused } {
    puts "allowed unconstrained endpoint $pin"
  } else {
    lappend faults "unconstrained endpoint $pin"
  }
}
if { ![check_setup -no_clock -verbose] } {
  lappend faults "unclocked registers"
}

# macros: placed, fixed, inside the core, on the grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } {
    lappend faults "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if { [catch { check_placement -verbose } message] } {
  lappend faults "placement: $message"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      break
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend faults "supply $net: $message"
  }
}

write_def $::env(RESULTS_DIR)/3_place.def

# constraints that match nothing: the level's constraints are read once
# more with each object query counting the queries that come back empty
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set found [::sdc_COMMAND {*}$args]
    if { [llength $found] == 0 && [lsearch -exact $args -quiet] < 0 } {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $::unmatched {
  lappend faults "constraint matches nothing: $query"
}

set report [open $::env(PLACE_REPORT) w]
puts $report [format "%-6s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %6.1f ps  TNS %7.1f ps  utilization %4.1f%%  cells %d" \
  $::env(DESIGN_NICKNAME) $setup_wns $setup_tns $hold_wns $hold_tns $utilization $cells]
foreach fault $faults {
  puts $report "FAULT $fault"
}
close $report

if { [llength $faults] } {
  foreach fault $faults {
    puts "FAULT $fault"
  }
  exit 1
}
