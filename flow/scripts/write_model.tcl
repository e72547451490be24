set started [clock milliseconds]
foreach liberty $::env(MODEL_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_DESIGN)
read_spef $::env(MODEL_SPEF)

# The model is written from the block's clocks, case analysis, derates and
# inner exceptions. Drivers, loads, clock uncertainty and port budgets are
# left to the chip, and a driving cell would be counted into every arc. The
# reset ports lose their crossing bounds so that their removal checks stay.
set async_ports [dict create {*}[string map {: " "} $::env(MODEL_ASYNC_PORTS)]]
set dropped {set_driving_cell set_load set_clock_uncertainty set_input_delay set_output_delay source}
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
set model_sdc [file rootname $::env(MODEL_RESULT)]_model.sdc
set constraints [open $::env(MODEL_SDC)]
set kept [open $model_sdc w]
foreach line [split [read $constraints] \n] {
  set command [lindex [regexp -inline {^\s*(\S*)} $line] 1]
  if { $command in $dropped || [string match *at_mean_arrival* $line] } {
    continue
  }
  set reset 0
  foreach port [dict keys $async_ports] {
    if { $command in $exceptions && [regexp "\\m$port\\M" $line] } {
      set reset 1
    }
  }
  if { !$reset } {
    puts $kept $line
  }
}
close $constraints
close $kept

read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The writer puts the derates into the check arcs only. Delay arcs and the
# clock tree arcs stay without them, so the chip derates the model's delays
# as it does any cell's and puts no check derate on it.
write_timing_model -library_name $::env(MODEL_LIBRARY) $::env(MODEL_RESULT)

# ends of the reset ports
set async_types {}
dict for {port clock} $async_ports {
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  set ends {}
  foreach delay {max min} {
    foreach end [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 100000 \
                   -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      set role [$end check_role]
      if { [get_property [get_cells -of_objects $pin] is_macro] } {
        set role partition
      }
      dict lappend ends $role [get_full_name $pin]
    }
  }
  if { [dict size $ends] == 0 } {
    error "$port reaches no timing check"
  }
  dict for {role pins} $ends {
    puts "$port: [llength $pins] $role ends, as [lindex $pins 0]"
  }
  # A partition releases the reset through its own synchronizer, whose
  # recovery check its view gives as setup.
  set synchronous [expr { [dict exists $ends setup] || [dict exists $ends hold] }]
  dict set async_types $port [expr { $synchronous ? "both" : "async" }]
}

# Insertion delay to the registers that face the ports, without derates as
# the writer's own, from the earliest to the latest. Registers inside a
# partition are left out.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set port_registers {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set name [get_full_name $cell]
  if { $name != "" && [dict exists $registers $name] && ![get_property $cell is_macro] } {
    dict set port_registers $name 1
  }
}
unset_timing_derate
set insertion {}
foreach clock [all_clocks] {
  set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set early_rise {}
  set late_rise {}
  set early_fall {}
  set late_fall {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    if { ![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]] } {
      continue
    }
    lappend early_rise [get_property $pin arrival_min_rise]
    lappend late_rise [get_property $pin arrival_max_rise]
    lappend early_fall [expr { [get_property $pin arrival_min_fall] - $fall_edge }]
    lappend late_fall [expr { [get_property $pin arrival_max_fall] - $fall_edge }]
  }
  set name [get_name $clock]
  if { [llength $early_rise] == 0 } {
    error "no port register on $name"
  }
  dict set insertion $name min_clock_tree_path [list [tcl::mathfunc::min {*}$early_rise] [tcl::mathfunc::min {*}$early_fall]]
  dict set insertion $name max_clock_tree_path [list [tcl::mathfunc::max {*}$late_rise] [tcl::mathfunc::max {*}$late_fall]]
  puts [format "%s: %d port registers, insertion %.1f to %.1f ps (rise)" $name [llength $early_rise] \
          [tcl::mathfunc::min {*}$early_rise] [tcl::mathfunc::max {*}$late_rise]]
}

# Liberty post-step: a group runs from its name to its closing brace
proc group_span { text open from } {
  set start [string first $open $text $from]
  if { $start < 0 } {
    return {}
  }
  set indent [expr { $start - [string last \n $text $start] - 1 }]
  set close [string first "\n[string repeat " " $indent]\}" $text $start]
  return [list $start [expr { $close + $indent + 1 }]]
}

proc timing_groups { text pin_span } {
  set spans {}
  set from [lindex $pin_span 0]
  while { [set span [group_span $text "timing() \{" $from]] != "" && [lindex $span 0] < [lindex $pin_span 1] } {
    lappend spans $span
    set from [lindex $span 1]
  }
  return $spans
}

set model [open $::env(MODEL_RESULT)]
set text [read $model]
close $model

# The writer's clock tree arcs span every register and SRAM, so each is
# moved by a constant to the port registers' insertion at zero slew.
dict for {clock arcs} $insertion {
  set pin_span [group_span $text "pin(\"$clock\") \{" 0]
  if { $pin_span == "" } {
    error "no pin $clock in the model"
  }
  set moved_arcs 0
  foreach span [lreverse [timing_groups $text $pin_span]] {
    set group [string range $text {*}$span]
    if { ![regexp {timing_type : (\w+);} $group -> type] || ![dict exists $arcs $type] } {
      continue
    }
    incr moved_arcs
    foreach table {cell_rise cell_fall} target [dict get $arcs $type] {
      if { ![regexp "$table\\(\[^)\]*\\) \[\{\]\\s*values\\(\"(\[^\"\]*)\"\\);" $group whole values] } {
        error "no $table in the $type arc of $clock"
      }
      set offset [expr { $target - [lindex [split $values ,] 0] }]
      set moved [join [lmap value [split $values ,] { format %.2f [expr { $value + $offset }] }] ,]
      set group [string map [list "\"$values\"" "\"$moved\""] $group]
      puts [format "%s %s %s: %+.1f ps" $clock $type $table $offset]
    }
    set text [string replace $text {*}$span $group]
  }
  if { $moved_arcs != 2 } {
    error "$clock has $moved_arcs clock tree arcs in the model, not 2"
  }
}

# Reset ports: recovery and removal in place of setup and hold; one that
# also meets a synchronous register keeps both kinds, with equal tables.
dict for {port kind} $async_types {
  set pin_span [group_span $text "pin(\"$port\") \{" 0]
  if { $pin_span == "" } {
    error "no pin $port in the model"
  }
  set added {}
  set checks {}
  foreach span [lreverse [timing_groups $text $pin_span]] {
    set group [string range $text {*}$span]
    set async [string map {setup_rising recovery_rising hold_rising removal_rising} $group]
    if { $async == $group } {
      continue
    }
    regexp {timing_type : (\w+);} $group -> type
    dict incr checks $type
    if { $kind == "async" } {
      set text [string replace $text {*}$span $async]
    } else {
      set added "$added\n      $async"
    }
  }
  if { ![dict exists $checks setup_rising] || ![dict exists $checks hold_rising] } {
    error "$port lacks a setup or a hold arc in the model"
  }
  if { $added != "" } {
    set close [lindex $pin_span 1]
    set text [string replace $text $close $close "  [string trimleft $added]\n    \}"]
  }
  puts "$port: [expr { $kind == "async" ? "recovery and removal" : "setup and hold, recovery and removal" }]"
}

set model [open $::env(MODEL_RESULT) w]
puts -nonewline $model $text
close $model
puts [format "model %s written in %.1f s" $::env(MODEL_LIBRARY) [expr { ([clock milliseconds] - $started) / 1000.0 }]]
