# ECO on the routed database: the last port buffers, slew and load limits,
# setup and hold on the extracted wires; only the cells it adds or changes
# move, and only their nets are routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The extraction takes each via's resistance from its cut layer, which the
# platform's technology LEF leaves at zero, so the cut layers get the
# platform's own via figures (in kilohms in its RC settings). The database
# keeps them for the final reports and the partitions' views.
set rc_settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_settings] \n] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms] } {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr { $kilohms * 1000.0 }]
    utl::info FLW 963 [format "via %s %.1f ohm" $cut [expr { $kilohms * 1000.0 }]]
  }
}
close $rc_settings

# wires as routed
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef
report_worst_slack -max
report_worst_slack -min

# A level's eco_budgets.tcl may set output_margin, in ps: the output budgets
# are then repaired that far inside the constraints, and the stage writes
# the constraints that it read.
set output_margin 0
set budget_settings [file dirname $::env(DESIGN_CONFIG)]/eco_budgets.tcl
if { [file exists $budget_settings] } {
  source $budget_settings
}
if { $output_margin > 0 } {
  set budgets 0
  set constraints [open $::env(RESULTS_DIR)/5_route.sdc]
  foreach line [split [read $constraints] \n] {
    if { [regexp {^set_output_delay (\S+) (.* -max .*)$} $line -> value rest] } {
      eval set_output_delay [expr { $value + $output_margin }] $rest
      incr budgets
    }
  }
  close $constraints
  utl::info FLW 966 "$budgets output budgets repaired $output_margin ps inside"
  report_worst_slack -max
}

remove_fillers
global_route -start_incremental

# A net that keeps the name of a port it no longer reaches reads as that
# port in the DEF; the scan outputs leave such nets on their old ties when
# the chains are stitched, so these nets are named anew.
foreach bterm [$block getBTerms] {
  set namesake [$block findNet [$bterm getName]]
  if { $namesake != "NULL" && [lsearch [$namesake getBTerms] $bterm] < 0 } {
    set new_name unported_[string map {[ _ ] {}} [$bterm getName]]
    utl::info FLW 961 "net [$namesake getName] reaches no port of its name, named $new_name"
    $namesake rename $new_name
  }
}

# An output port that a register or gate drives straight gets a buffer of
# its own, as the placement's port buffers give the others. The scan
# outputs are such ports, since the chains are stitched after those
# buffers were made.
set port_buffer [lindex $::env(BUFFER_PORTS_ARGS) end]
set buffered 0
foreach port [get_ports -filter "direction == output"] {
  set driver ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    if { [get_property $pin direction] == "output" } {
      set driver $pin
    }
  }
  if { $driver == "" || [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]] } {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_buffer -net_name port_net
  incr buffered
}
utl::info FLW 960 "$buffered output ports buffered"

# So does an input port that reaches a gate or a register with no buffer
# between, as the reset port does where it meets its synchronizer's reset
# pins. Clock ports keep their trees.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
foreach port [get_ports -filter "direction == input"] {
  if { [lsearch -exact $clock_ports [get_full_name $port]] >= 0 } {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
  set unbuffered 0
  foreach pin $loads {
    if { ![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]] } {
      set unbuffered 1
    }
  }
  if { !$unbuffered } {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -load_pins $loads -buffer_name port_buffer -net_name port_net
  incr buffered
}
utl::info FLW 962 "$buffered input ports buffered"

# Setup is repaired first, with the margin, and hold on its own after it.
# Both in one run spent 1,765 hold buffers, most on scan inputs, where
# hold on its own afterwards needed 3.
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ECO_CAP_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Rerouting the repaired nets moves their wires, so each further round
# repairs what the wires as routed by the round before still miss.
for { set round 2 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco_$round.spef
  read_spef $::env(RESULTS_DIR)/6_eco_$round.spef
  utl::info FLW 964 "ECO round $round on the routed wires"
  report_worst_slack -max
  report_worst_slack -min

  global_route -start_incremental
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc_$round.rpt -verbose 1
}

# A last pass, where the level asks for it, on slew and load limits and on
# setup by sizing alone: a round's buffers can leave wires that the round
# did not see routed, and sizes chosen for wires not yet routed. The router
# runs only if the pass changed a cell.
proc cell_masters { } {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters "[$inst getName] [[$inst getMaster] getName]"
  }
  return [lsort $masters]
}
if { [info exists ::env(ECO_LIMITS_PASS)] && $::env(ECO_LIMITS_PASS) } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco_limits.spef
  read_spef $::env(RESULTS_DIR)/6_eco_limits.spef
  set before [cell_masters]
  global_route -start_incremental
  repair_design_helper
  repair_timing -setup -sequence size -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  set changed [expr { [cell_masters] != $before }]
  utl::info FLW 965 "last pass on limits and sizes: cells [expr { $changed ? "changed" : "unchanged" }]"
  if { $changed } {
    detailed_placement
    check_placement -verbose
  }
  global_route -end_incremental
  if { $changed } {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc_limits.rpt -verbose 1
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
if { $output_margin > 0 } {
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
