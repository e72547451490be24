set started [clock milliseconds]
foreach liberty $::env(SDC_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(SDC_NETLIST)
set top $::env(SDC_TOP)
link_design $top
read_spef -name parasitics $::env(SDC_SPEF)

set corner $::env(SDC_CORNER)
set modes $::env(SDC_MODES)
set run $::env(SDC_RUN)
set out $::env(SDC_OUT)
file mkdir $out

# The sign-off run writes the constraints as its timer held them, in ns, one line
# a command once continued lines are joined.
proc sdc_commands { file } {
  set stream [open $file]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set commands {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if { $line != "" && ![string match #* $line] } {
      lappend commands $line
    }
  }
  return $commands
}

# {kind ns clock sides reference ports edges} of a port delay with a reference pin, or
# nothing for any other command
proc reference_delay { command } {
  if { ![regexp {^set_(input|output)_delay ([-+0-9.eE]+) (.*)$} $command -> kind value options] } {
    return {}
  }
  if { ![regexp { -reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference] } {
    return {}
  }
  if { ![regexp { ?-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock] } {
    error "no clock in: $command"
  }
  if { ![regexp { \[get_ports \{([^\}]+)\}\]$} $options -> ports] } {
    error "no port list at the end of: $command"
  }
  regsub -all { ?-reference_pin \[get_pins \{[^\}]+\}\]| ?-clock \[get_clocks \{[^\}]+\}\]| \[get_ports \{[^\}]+\}\]$} \
    $options {} flags
  set sides {}
  set edges {}
  foreach flag $flags {
    switch -- $flag {
      -min - -max { lappend sides [string range $flag 1 end] }
      -rise - -fall { lappend edges $flag }
      -add_delay {}
      default { error "unknown option $flag in: $command" }
    }
  }
  if { $sides == {} } {
    set sides {min max}
  }
  return [list $kind $value $clock $sides $reference $ports $edges]
}

# sign-off figures of each reference pin: mid arrival in ns, by clock and pin
proc signoff_references { file } {
  set references {}
  set stream [open $file]
  while { [gets $stream line] >= 0 } {
    set fields [split $line \t]
    if { [lindex $fields 0] == "reference" } {
      if { [llength $fields] != 4 || ![string is double -strict [lindex $fields 3]] } {
        close $stream
        error "unparsed reference line in $file: $line"
      }
      dict set references [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
    }
  }
  close $stream
  return $references
}

# constraints of each mode as the sign-off run resolved them
set libraries $::env(SDC_LIBERTY)
set delays {}
foreach mode $modes {
  set effective $run/timing/$mode/$corner/effective.sdc
  set kept {}
  dict set delays $mode {}
  foreach command [sdc_commands $effective] {
    set delay [reference_delay $command]
    if { $delay != {} } {
      dict lappend delays $mode $delay
    } elseif { [regexp {^set_(input|output)_delay } $command] } {
      error "$effective: a port budget without a reference pin: $command"
    } else {
      lappend kept $command
    }
  }
  if { [dict get $delays $mode] == {} } {
    error "$effective: no port budget with a reference pin"
  }
  dict set kept_commands $mode $kept

  set_cmd_units -time ns
  read_sdc -mode $mode $effective
  set_cmd_units -time ps
  define_scene $mode -mode $mode -liberty $libraries -spef parasitics
}

# Port budgets count from the clock arrival at the reference register. The sign-off
# timer takes the late arrival for -max and the early one for -min, on inputs and
# outputs alike, and removes no reconvergence pessimism between the reference pin's
# clock path and a port path's other clock path, so each budget becomes a plain figure.
# The figures are the sign-off run's mid arrival less and plus half the early to late
# spread measured here, because this timer's driver model at the clock port puts the
# whole arrival about 0.1 ps off the sign-off timer's.
set tolerance_ps 0.5
foreach mode $modes {
  set_scene $mode
  set signoff [signoff_references $run/timing/$mode/$corner/sta.tsv]
  set arrivals {}
  foreach delay [dict get $delays $mode] {
    lassign $delay kind value clock sides reference ports edges
    if { [dict exists $arrivals $clock $reference] } {
      continue
    }
    set pin [get_pins -quiet $reference]
    if { [llength $pin] != 1 } {
      error "$mode: reference pin $reference not found"
    }
    set clocks [lmap found [get_property $pin clocks] { get_name $found }]
    if { $clocks != [list $clock] } {
      error "$mode: $reference is clocked by {$clocks}, not by $clock alone"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] || $late < $early } {
      error "$mode: no clock arrival at $reference ($early, $late)"
    }
    if { ![dict exists $signoff $clock $reference] } {
      error "$mode: the sign-off run records no arrival of $clock at $reference"
    }
    set signoff_mid [expr { [dict get $signoff $clock $reference] * 1000 }]
    set mid [expr { ($early + $late) / 2 }]
    if { abs($mid - $signoff_mid) > $tolerance_ps } {
      error [format "%s: %s at %s arrives at %.4f ps here and at %.4f ps in the sign-off run" \
               $mode $clock $reference $mid $signoff_mid]
    }
    set half_spread [expr { ($late - $early) / 2 }]
    dict set arrivals $clock $reference [list [expr { $signoff_mid - $half_spread }] [expr { $signoff_mid + $half_spread }]]
  }

  set draft $out/${top}.${mode}.${corner}.ns.sdc
  set stream [open $draft w]
  puts $stream [join [dict get $kept_commands $mode] \n]
  foreach delay [dict get $delays $mode] {
    lassign $delay kind value clock sides reference ports edges
    lassign [dict get $arrivals $clock $reference] early late
    foreach side $sides {
      set arrival [expr { ($side == "max" ? $late : $early) / 1000.0 }]
      set figure [expr { $kind == "input" ? $value + $arrival : $value - $arrival }]
      puts $stream [format "set_%s_delay %.7f -clock \[get_clocks {%s}\] -%s -add_delay %s\[get_ports {%s}\]" \
                      $kind $figure $clock $side [expr { $edges == {} ? "" : "$edges " }] $ports]
    }
  }
  close $stream

  # written again by the timer in the libraries' units, ps and fF
  set_cmd_units -time ns
  read_sdc -mode standalone_$mode $draft
  set_cmd_units -time ps
  write_sdc -mode standalone_$mode -digits 4 $draft.written
  set stream [open $draft.written]
  set written [split [string trimright [read $stream] \n] \n]
  close $stream
  file delete $draft $draft.written

  # write_sdc leaves out the analysis type, so it is added by hand
  set stream [open $out/${top}.${mode}.${corner}.sdc w]
  puts $stream "# Stand-alone constraints of $top, $mode mode, $corner corner, written by"
  puts $stream "# scripts/standalone_sdc.tcl from the constraints that the sign-off run in"
  puts $stream "# $run resolved. Times are in ps and loads in fF. Each port budget counts"
  puts $stream "# from the clock arrival at a register near the mean of its clock:"
  dict for {clock references} $arrivals {
    dict for {reference arrival} $references {
      puts $stream [format "#   %s at %s, early %.4f ps, late %.4f ps" $clock $reference {*}$arrival]
    }
  }
  foreach line $written {
    if { ![regexp {^# (generated-by|libraries):} $line] } {
      puts $stream $line
    }
  }
  puts $stream "set_operating_conditions -analysis_type on_chip_variation"
  close $stream
}
puts [format "constraints of %s at %s written in %.1f s" $modes $corner [expr { ([clock milliseconds] - $started) / 1000.0 }]]
