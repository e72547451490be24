# slack of the worst setup endpoints on the sign-off run's parasitics and
# on the flow's own, in one timer, so that only the extraction differs
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# register-to-register and port paths of the core clock only
proc core_paths { args } {
  set paths {}
  foreach path [find_timing_paths -corner slow -path_delay max {*}$args] {
    set clocks [list [get_property $path startpoint_clock] [get_property $path endpoint_clock]]
    if { [lsearch $clocks ""] < 0 && [get_name [lindex $clocks 0]] == "clk" && [get_name [lindex $clocks 1]] == "clk" } {
      lappend paths $path
    }
  }
  return $paths
}

proc slack_at { endpoint } {
  set worst ""
  foreach path [core_paths -to $endpoint -group_path_count 10] {
    if { $worst == "" || [get_property $path slack] < $worst } {
      set worst [get_property $path slack]
    }
  }
  if { $worst == "" } {
    utl::error FLW 971 "no setup path of clk to $endpoint"
  }
  return $worst
}

read_spef -corner slow $::env(SIGNOFF_SPEF)
set ranked {}
foreach path [core_paths -group_path_count 1000 -endpoint_path_count 1] {
  lappend ranked [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set signoff {}
foreach entry [lrange [lsort -real -index 1 $ranked] 0 99] {
  dict set signoff {*}$entry
}

read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
set report [open $::env(CORRELATION_REPORT) w]
puts $report [format "%-72s %9s %9s %9s" endpoint signoff flow delta]
set deltas {}
dict for {endpoint slack} $signoff {
  set flow [slack_at $endpoint]
  lappend deltas [expr { $slack - $flow }]
  puts $report [format "%-72s %9.1f %9.1f %9.1f" $endpoint $slack $flow [expr { $slack - $flow }]]
}

set deltas [lsort -real $deltas]
set count [llength $deltas]
if { $count == 0 } {
  utl::error FLW 970 "no setup endpoints found"
}
set mean [expr { [tcl::mathop::+ {*}$deltas] / $count }]
puts $report [format "%d endpoints, sign-off minus flow slack in ps: mean %.1f, median %.1f, worst %.1f, best %.1f" \
  $count $mean [lindex $deltas [expr { $count / 2 }]] [lindex $deltas 0] [lindex $deltas end]]
close $report
