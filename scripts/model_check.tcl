set started [clock milliseconds]
foreach liberty $::env(MODEL_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(MODEL_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(MODEL_TOP)

set result [open $::env(MODEL_RESULT) w]
puts $result "session $::env(MODEL_LABEL)"
set instance [get_cells -quiet $::env(MODEL_INSTANCE)]
if { $instance == "" } {
  puts $result "error: no instance $::env(MODEL_INSTANCE)"
} elseif { ![get_property $instance is_hierarchical] } {
  puts $result "block model [get_property $instance ref_name]"
} else {
  puts $result "block netlist [get_property $instance ref_name]"
}

# The block's parasitics under its instance. A port net read so keeps its
# capacitance but not its resistance, since its other end lies in the
# harness, so the port nets are read again tied to the harness pins.
if { [info exists ::env(MODEL_SPEF)] && $::env(MODEL_SPEF) != "" } {
  read_spef -path $::env(MODEL_INSTANCE) $::env(MODEL_SPEF)
  read_spef $::env(MODEL_PORT_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found \d+ unannotated drivers} $annotation] } {
    puts $result "error: unparsed parasitic annotation report"
  }
  set missed 0
  set partial 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if { [string match "Found * partially unannotated drivers*" $name] } {
      set partial 1
      continue
    }
    if { $name == "" || [string match Found* $name] } {
      continue
    }
    set driver [get_pins -quiet $name]
    if { $driver == "" } {
      set net [get_nets -quiet $name]
    } elseif { [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]] } {
      continue
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    if { $net == "" } {
      continue
    }
    set inside 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if { [string match "$::env(MODEL_INSTANCE)/*" [get_full_name $load]]
           && ![get_property [get_cells -of_objects $load] is_hierarchical] } {
        set inside 1
      }
    }
    if { $partial || $inside } {
      incr missed
      puts "no parasitics on [get_full_name $net], driven by $name"
    }
  }
  puts $result "unannotated $missed"
}

read_sdc $::env(MODEL_SDC)

# worst setup and hold from each group's launch flops and into its capture flops
foreach group $::env(MODEL_GROUPS) {
  set found 0
  foreach {side through} {launch from capture to} {
    set flops [get_cells -quiet ${group}_${side}_*]
    if { [llength $flops] == 0 } {
      continue
    }
    incr found
    set row [list row $group $side [llength $flops]]
    foreach delay {max min} {
      set path [lindex [find_timing_paths -$through $flops -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      if { $path == "" } {
        puts $result "error: $group $side: no $delay path"
        set row {}
        break
      }
      set flop [expr { $side == "launch" ? [get_property $path startpoint] : [get_property $path endpoint] }]
      set pin [get_pins [get_full_name [get_cells -of_objects $flop]]/[expr { $side == "launch" ? "QN" : "D" }]]
      lappend row [format %.2f [get_property $path slack]] [get_full_name [get_nets -of_objects $pin]]
    }
    if { $row != "" } {
      puts $result [join $row]
    }
  }
  if { !$found } {
    puts $result "error: no flops of group $group"
  }
}
close $result
puts [format "%s timed in %.1f s" $::env(MODEL_LABEL) [expr { ([clock milliseconds] - $started) / 1000.0 }]]
