source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# timing on the extracted wires
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set figures {}
foreach corner {slow fast} {
  lappend figures [format "%s setup %.1f / %.1f ps hold %.1f / %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# area over the core, macros and taps included, fillers left out
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  if { ![$master isBlock] } {
    incr cells
  }
}
set core [$block getCoreArea]
set utilization [expr { 100.0 * $area / ([$core dx] * double([$core dy])) }]

# the global router's last overflow and the detailed router's violations,
# after the ECO where it routed
set overflow "unknown"
set log [open $::env(LOG_DIR)/5_1_grt.log]
foreach line [split [read $log] \n] {
  if { [regexp {Overflow: (\d+) tracks on (\d+) gcell edges} $line -> tracks edges] } {
    set overflow $edges
  }
  if { [regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+ /\s+\d+ /\s+(\d+)} $line -> edges] } {
    set overflow $edges
  }
}
close $log
set violations 0
foreach drc_report {5_route_drc.rpt 6_eco_drc.rpt} {
  if { [file exists $::env(REPORTS_DIR)/$drc_report] } {
    set report [open $::env(REPORTS_DIR)/$drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
}

set report [open $::env(ROUTE_REPORT) w]
puts $report [format "%-6s %s  overflow %s gcell edges  router violations %d  utilization %.1f%%  cells %d" \
  $::env(DESIGN_NICKNAME) [join $figures "  "] $overflow $violations $utilization $cells]
close $report
