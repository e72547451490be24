set started [clock milliseconds]
foreach liberty $::env(SDC_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)

# The stand-alone constraints alone, in the libraries' units. The parasitics come
# after them, since a load that is set later is not seen by the reduced nets.
read_sdc $::env(SDC_FILE)
read_spef $::env(SDC_SPEF)

# the sign-off timer's settings beyond the constraints
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set ::sta_crpr_enabled 1

set result [open $::env(SDC_RESULT) w]
puts $result "session $::env(SDC_MODE) $::env(SDC_CORNER)"
puts $result "loaded [expr { [clock milliseconds] - $started }]"

# the worst slack and its path
foreach side {max min} {
  set worst [worst_slack -$side]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if { ![string is double -strict $worst] || $path == "" } {
    puts $result "error: no $side slack"
    continue
  }
  puts $result [format "worst\t%s\t%.4f\t%s\t%s" $side $worst \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $result "timed [expr { [clock milliseconds] - $started }]"
close $result
