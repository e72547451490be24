# Each partition's clock pin is balanced on the routed wires, as extraction
# reads them at the slow corner, to the top's register mean less the mean
# arrival at the partition's own registers that its own sign-off run gives
# (PARTITION_REGISTER_MEAN). The tree step reaches a partition's pin early
# by its timing view's insertion delay, which runs to its latest register,
# so each partition's registers stood early by their spread (the codec
# 37.8 ps before the top's on run C11, record Clock skew across the
# levels). Delay cells in front of the pin are added or taken out until
# the pin is within half a cell of its target.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The cut layers take the platform's via resistances, which its technology
# LEF leaves at zero, as the ECO stage sets them.
set rc_settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_settings] \n] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms] } {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr { $kilohms * 1000.0 }]
  }
}
close $rc_settings
define_process_corner -ext_model_index 0 X

proc extract_routed { round } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_clock_balance_$round.spef
  read_spef $::env(RESULTS_DIR)/5_4_clock_balance_$round.spef
}

proc late_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    utl::error FLW 987 "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# delay cells in front of a partition's clock pin, the nearest first
proc delay_cells { partition } {
  set cells {}
  set net [[[[ord::get_db_block] findInst $partition] findITerm clk] getNet]
  while { 1 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match ${partition}_clock_delay_* [$driver getName]] } {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

set registers {}
foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk]] {
  if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    lappend registers $pin
  }
}
set own_means [dict create {*}$::env(PARTITION_REGISTER_MEAN)]

proc register_mean { registers } {
  set sum 0.0
  foreach pin $registers {
    set sum [expr { $sum + [late_arrival $pin] }]
  }
  return [expr { $sum / [llength $registers] }]
}

for { set round 1 } { $round <= $::env(CLOCK_BALANCE_ROUNDS) } { incr round } {
  extract_routed $round
  set mean [register_mean $registers]

  global_route -start_incremental
  remove_fillers
  set touched {}
  set edits 0
  dict for {partition own} $own_means {
    set pin [get_pins $partition/clk]
    set arrival [late_arrival $pin]
    set cells [delay_cells $partition]
    set step 20.0
    if { [llength $cells] > 0 } {
      set step [expr { $arrival - [late_arrival [get_pins [[lindex $cells 0] getName]/A]] }]
    }
    set count [expr { int(round(($mean - $own - $arrival) / $step)) }]
    utl::info FLW 989 [format "round %d %s: pin at %.1f ps, its registers %.1f ps from the top's mean %.1f, %d delay cells, %+d" \
      $round $partition $arrival [expr { $arrival + $own - $mean }] $mean [llength $cells] $count]
    set load [[$block findInst $partition] findITerm clk]
    foreach cell [lrange $cells 0 [expr { -$count - 1 }]] {
      set input_net [[$cell findITerm A] getNet]
      set output_net [[$cell findITerm Y] getNet]
      $load disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output_net
      $load connect $input_net
      lappend touched $input_net
      incr edits
    }
    for { set index 0 } { $index < $count } { incr index } {
      set before [$load getNet]
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $pin \
        -buffer_name ${partition}_clock_delay_r${round}_$index -net_name ${partition}_clock_delay_net_r${round}_$index
      set after [$load getNet]
      $after setSigType CLOCK
      lappend touched $before $after
      incr edits
    }
  }
  if { $edits == 0 } {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    break
  }

  detailed_placement
  foreach net [lsort -unique $touched] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_clock_balance_$round.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# repair on the balanced routes, by the layout tool's own routed repair
remove_fillers
source $::env(TOOL_ROUTED_REPAIR_TCL)
filler_placement $::env(FILL_CELLS)
global_connect

extract_routed final
set mean [register_mean $registers]
dict for {partition own} $own_means {
  set arrival [late_arrival [get_pins $partition/clk]]
  utl::info FLW 989 [format "final %s: pin at %.1f ps, its registers %.1f ps from the top's mean %.1f, %d delay cells" \
    $partition $arrival [expr { $arrival + $own - $mean }] $mean [llength [delay_cells $partition]]]
}
report_worst_slack -max
report_worst_slack -min
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
