set failures {}

proc fail { message } {
  lappend ::failures $message
}

# session files: the lines that flat_timing.tcl writes, and nothing else
proc read_session { path } {
  set session [dict create file $path]
  if { ![file exists $path] } {
    fail "no session result $path"
    return $session
  }
  set file [open $path]
  while { [gets $file line] >= 0 } {
    switch -regexp -matchvar match -- $line {
      {^session (\S+) (\S+) (ideal|propagated)$} {
        dict set session mode [lindex $match 1]
        dict set session corner [lindex $match 2]
        dict set session clocks [lindex $match 3]
      }
      {^unannotated (\d+)$} {
        dict set session unannotated [lindex $match 1]
      }
      {^(setup|hold) (-?[\d.]+) (-?[\d.]+) (\d+) (\S+) (\S+)$} {
        lassign $match -> side worst total failing start end
        dict set session $side [list $worst $total $failing $start $end]
      }
      {^latency (\S+) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (\S+)$} {
        lassign $match -> level count low mean high pin
        dict set session latency $level [list $count $low $mean $high $pin]
      }
      default {
        fail "$path: $line"
      }
    }
  }
  close $file
  foreach key {mode corner clocks unannotated setup hold} {
    if { ![dict exists $session $key] } {
      fail "$path has no $key line"
    }
  }
  return $session
}

proc timing_report { label sessions } {
  puts "Flat timing of zsc_top with its partitions, $label"
  puts ""
  puts [format "%-6s %-6s %10s %10s %8s %10s %10s %8s %12s" mode corner "setup ps" "TNS ps" failing "hold ps" \
          "TNS ps" failing unannotated]
  set worst [dict create setup {} hold {}]
  foreach session $sessions {
    if { ![dict exists $session hold] || ![dict exists $session setup] || ![dict exists $session unannotated] } {
      continue
    }
    set row [list [dict get $session mode] [dict get $session corner]]
    foreach side {setup hold} {
      lassign [dict get $session $side] slack total failing start end
      lappend row $slack $total $failing
      if { $slack < 0 } {
        fail "$side slack [dict get $session mode] [dict get $session corner] $slack ps"
      }
      if { [dict get $worst $side] == {} || $slack < [lindex [dict get $worst $side] 0] } {
        dict set worst $side [list $slack [dict get $session mode] [dict get $session corner] $start $end]
      }
    }
    lappend row [dict get $session unannotated]
    if { [dict get $session unannotated] > 0 } {
      fail "[dict get $session unannotated] loaded nets without parasitics in [dict get $session file]"
    }
    puts [format "%-6s %-6s %10.1f %10.1f %8d %10.1f %10.1f %8d %12d" {*}$row]
  }
  puts ""
  foreach side {setup hold} {
    if { [dict get $worst $side] != {} } {
      lassign [dict get $worst $side] slack mode corner start end
      puts "worst $side: $slack ps, $mode $corner, from $start to $end"
    }
  }
}

proc clock_report { label limit sessions } {
  puts "Clock latency of zsc_top with its partitions, $label"
  puts "Latency is midway between early and late, in ps. The offset is from the mean of the top's registers,"
  puts "and each level's mean may stand at most $limit ps from it."
  puts ""
  puts [format "%-6s %-8s %9s %8s %8s %8s %8s %11s %8s %8s" corner level registers min mean max skew \
          "pin arrival" inside offset]
  foreach session $sessions {
    if { ![dict exists $session latency top] } {
      fail "no latency of the top's registers in [dict get $session file]"
      continue
    }
    if { [dict get $session clocks] != "propagated" } {
      fail "[dict get $session file] has ideal clocks"
      continue
    }
    set corner [dict get $session corner]
    set top_mean [lindex [dict get $session latency top] 2]
    set lowest {}
    set highest {}
    dict for {level figures} [dict get $session latency] {
      lassign $figures count low mean high pin
      set offset [expr { $mean - $top_mean }]
      set inside [expr { $pin == "-" ? "-" : [format %.1f [expr { $mean - $pin }]] }]
      puts [format "%-6s %-8s %9d %8.1f %8.1f %8.1f %8.1f %11s %8s %8.1f" $corner $level $count $low $mean $high \
              [expr { $high - $low }] $pin $inside $offset]
      if { abs($offset) > $limit } {
        fail "$corner: $level's registers see clk [format %.1f $offset] ps from the top's"
      }
      set lowest [expr { $lowest == {} ? $low : min($lowest, $low) }]
      set highest [expr { $highest == {} ? $high : max($highest, $high) }]
    }
    puts [format "%-6s %-8s %9s %8.1f %8s %8.1f %8.1f" $corner all "" $lowest "" $highest [expr { $highest - $lowest }]]
  }
}

lassign $argv report label
set sessions {}
if { $report == "timing" } {
  foreach path [lrange $argv 2 end] {
    lappend sessions [read_session $path]
  }
  timing_report $label $sessions
  set verdict "FLAT TIMING"
} elseif { $report == "clock" } {
  set limit [lindex $argv 2]
  foreach path [lrange $argv 3 end] {
    lappend sessions [read_session $path]
  }
  clock_report $label $limit $sessions
  set verdict "CLOCK SKEW"
} else {
  error "no report $report"
}
if { [llength $sessions] == 0 } {
  fail "no session results"
}

puts ""
foreach failure $failures {
  puts "error: $failure"
}
puts [expr { [llength $failures] == 0 ? "$verdict PASS" : "$verdict FAIL" }]
exit [expr { [llength $failures] == 0 ? 0 : 1 }]
