foreach lef $::env(CHANNEL_LEFS) {
  read_lef $lef
}
read_def $::env(CHANNEL_DEF)

set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set limit $::env(CHANNEL_LIMIT_UM)

# partitions are the blocks placed at this level
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions $inst
  }
}
if { [llength $partitions] < 2 } {
  utl::error FLW 940 "[llength $partitions] partitions in $::env(CHANNEL_DEF)"
}

proc overlap { low_a high_a low_b high_b } {
  expr { min($high_a, $high_b) - max($low_a, $low_b) }
}

# A gap is between neighbours when the two face each other over some length
# and no third partition stands in that stretch between them.
proc gap_between { a b direction } {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  if { $direction == "east" } {
    set near [$box_a xMax]
    set far [$box_b xMin]
    set low [expr { max([$box_a yMin], [$box_b yMin]) }]
    set high [expr { min([$box_a yMax], [$box_b yMax]) }]
  } else {
    set near [$box_a yMax]
    set far [$box_b yMin]
    set low [expr { max([$box_a xMin], [$box_b xMin]) }]
    set high [expr { min([$box_a xMax], [$box_b xMax]) }]
  }
  if { $far < $near || $high <= $low } {
    return {}
  }
  foreach other $::partitions {
    if { $other == $a || $other == $b } {
      continue
    }
    set box [$other getBBox]
    if { $direction == "east" } {
      set across [overlap [$box xMin] [$box xMax] $near $far]
      set along [overlap [$box yMin] [$box yMax] $low $high]
    } else {
      set across [overlap [$box yMin] [$box yMax] $near $far]
      set along [overlap [$box xMin] [$box xMax] $low $high]
    }
    if { $across > 0 && $along > 0 } {
      return {}
    }
  }
  if { $direction == "east" } {
    return [list $near $low $far $high]
  }
  return [list $low $near $high $far]
}

# cells standing in a gap: repeaters, and physical cells, against the rest
proc cells_in { region } {
  lassign $region x_low y_low x_high y_high
  set repeaters 0
  set logic 0
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high } {
      continue
    }
    if { [regexp {^(BUF|INV|HB|TAPCELL|FILLER|DECAP|TIE)} [[$inst getMaster] getName]] } {
      incr repeaters
    } else {
      incr logic
    }
  }
  return [list $repeaters $logic]
}

# regions of the top's own logic, named by the partitions on either side
set logic_regions {}
foreach pair $::env(CHANNEL_LOGIC_REGIONS) {
  lappend logic_regions [split $pair :]
}
set regions_found {}

set rows {}
set failures 0

# partitions that overlap have no gap, and the check can't judge them
foreach a $partitions {
  foreach b $partitions {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if { [$a getName] >= [$b getName] } {
      continue
    }
    set across [overlap [$box_a xMin] [$box_a xMax] [$box_b xMin] [$box_b xMax]]
    set along [overlap [$box_a yMin] [$box_a yMax] [$box_b yMin] [$box_b yMax]]
    if { $across > 0 && $along > 0 } {
      utl::warn FLW 942 "[$a getName] and [$b getName] overlap by [expr { $across / $units }] um"
      lappend rows [list [$a getName] overlaps [$b getName] [expr { -$across / $units }] [expr { $along / $units }] \
                      overlap 0 0 FAIL]
      incr failures
    }
  }
}

foreach a $partitions {
  foreach b $partitions {
    if { $a == $b } {
      continue
    }
    foreach direction {east north} {
      set region [gap_between $a $b $direction]
      if { $region == {} } {
        continue
      }
      lassign $region x_low y_low x_high y_high
      if { $direction == "east" } {
        set width [expr { ($x_high - $x_low) / $units }]
        set length [expr { ($y_high - $y_low) / $units }]
      } else {
        set width [expr { ($y_high - $y_low) / $units }]
        set length [expr { ($x_high - $x_low) / $units }]
      }
      set pair [list [$a getName] [$b getName]]
      lassign [cells_in $region] repeaters logic
      if { $pair in $logic_regions } {
        lappend regions_found $pair
        set kind "top logic"
        set verdict "-"
      } else {
        set kind "plain channel"
        set verdict [expr { $width <= $limit ? "pass" : "FAIL" }]
        if { $width > $limit } {
          incr failures
        }
      }
      lappend rows [list [$a getName] $direction [$b getName] $width $length $kind $repeaters $logic $verdict]
    }
  }
}

foreach pair $logic_regions {
  if { $pair ni $regions_found } {
    utl::warn FLW 941 "no gap between [join $pair { and }], where the top's logic should stand"
    incr failures
  }
}

set report [open $::env(CHANNEL_REPORT) w]
puts $report "gaps between neighbouring partitions in $::env(CHANNEL_DEF), plain channels at most $limit um"
puts $report [format "%-8s %-8s %-8s %9s %9s %-14s %9s %9s %s" from side to "width um" "length um" kind repeaters logic verdict]
set plain 0
set widest 0.0
foreach row [lsort -real -index 3 -decreasing $rows] {
  lassign $row from side to width length kind repeaters logic verdict
  puts $report [format "%-8s %-8s %-8s %9.3f %9.3f %-14s %9d %9d %s" $from $side $to $width $length $kind $repeaters $logic $verdict]
  if { $kind == "plain channel" } {
    incr plain
    set widest [expr { max($widest, $width) }]
  }
}
if { $plain == 0 } {
  puts $report "no plain channel found"
  incr failures
}
puts $report [format "widest plain channel %.3f um" $widest]
puts $report [expr { $failures == 0 ? "CHANNELS PASS" : "CHANNELS FAIL" }]
close $report
exit [expr { $failures == 0 ? 0 : 1 }]
