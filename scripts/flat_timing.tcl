foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# the top's parasitics, then each partition's under every instance of it
read_spef $::env(FLAT_TOP_SPEF)
set partition_instances {}
foreach {master spef} $::env(FLAT_PARTITION_SPEFS) {
  set instances [get_cells -filter "ref_name == $master" *]
  if { [llength $instances] == 0 } {
    utl::error FLW 950 "no instance of $master in $::env(FLAT_TOP)"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
    lappend partition_instances [get_full_name $instance]
  }
}

# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read with propagated clocks on a routed design.
set ::clock_tree_built [expr { $::env(FLAT_CLOCKS) == "propagated" }]
# the libraries' time unit is ps; written constraints may come in another
set sdc_units [expr { [info exists ::env(FLAT_SDC_TIME_UNIT)] && $::env(FLAT_SDC_TIME_UNIT) != "" }]
if { $sdc_units } {
  set_cmd_units -time $::env(FLAT_SDC_TIME_UNIT)
}
read_sdc $::env(FLAT_SDC)
if { $sdc_units } {
  set_cmd_units -time ps
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

set result [open $::env(FLAT_RESULT) w]
puts $result "session $::env(FLAT_MODE) $::env(FLAT_CORNER) $::env(FLAT_CLOCKS)"

# A loaded net without parasitics means a file or a -path was missed. Tie
# cells' nets are constant and not timed.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found \d+ unannotated drivers} $annotation] } {
  puts $result "error: unparsed parasitic annotation report"
}
set missed 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if { $name == "" || [string match Found* $name] } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { $driver == "" } {
    set driver [get_ports -quiet $name]
  } elseif { [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]] } {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if { $net == "" } {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
               [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if { [llength $loads] > 0 } {
    incr missed
    puts "no parasitics on [get_full_name $net], driven by $name"
  }
}
puts $result "unannotated $missed"

foreach {side delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if { $path == "" } {
    puts $result "error: no $side path"
    continue
  }
  set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 \
                         -endpoint_path_count 1]]
  puts $result [format "%s %.1f %.1f %d %s %s" $side [worst_slack -$delay] [total_negative_slack -$delay] $failing \
                  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Clock latency at each register, midway between early and late, by the
# level that holds the register. A partition's pin arrival is the earliest
# at the loads of its clock port.
if { [info exists ::env(FLAT_LATENCY_CLOCK)] } {
  set clock [get_clocks $::env(FLAT_LATENCY_CLOCK)]
  set port [get_full_name [get_property $clock sources]]
  set latencies [dict create top {}]
  foreach instance $partition_instances {
    dict set latencies $instance {}
  }
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    set skipped 0
    foreach pattern $::env(FLAT_LATENCY_SKIP) {
      if { [string match $pattern [get_property $cell ref_name]] } {
        set skipped 1
      }
    }
    if { $skipped } {
      continue
    }
    set level top
    foreach instance $partition_instances {
      if { [string match "$instance/*" [get_full_name $pin]] } {
        set level $instance
        break
      }
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict lappend latencies $level [expr { ($early + $late) / 2 }]
  }
  dict for {level values} $latencies {
    if { [llength $values] == 0 } {
      puts $result "error: no $port registers in $level"
      continue
    }
    set values [lsort -real $values]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    set pin_arrival -
    if { $level != "top" } {
      set arrivals {}
      foreach load [get_pins -of_objects [get_nets $level/$port] -filter "direction == input"] {
        lappend arrivals [expr { ([get_property $load arrival_min_rise] + [get_property $load arrival_max_rise]) / 2 }]
      }
      set pin_arrival [format %.1f [tcl::mathfunc::min {*}$arrivals]]
    }
    puts $result [format "latency %s %d %.1f %.1f %.1f %s" $level [llength $values] [lindex $values 0] $mean \
                    [lindex $values end] $pin_arrival]
  }
}
close $result
