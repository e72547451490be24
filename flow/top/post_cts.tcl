# After the tree, ahead of the common post-tree step (flow/scripts/post_cts.tcl): each partition
# named in PARTITION_CLOCK_DELAY has its clock pin moved later by about the given picoseconds at
# the slow corner.
#
# The tree reaches each partition's clock pin early by the latest register of the partition's
# timing view. The codec's registers spread over 45.7 ps, so its mean register came 37.8 ps
# before the top's at the slow corner, where the clock skew check allows 30 ps. A delay cell in
# front of the pin adds 36 to 38 ps there (BUFx2 at the slow corner), and cost 36 ps of setup on
# the top's input paths into the codec, so the pin moves instead to the clock net of the tree,
# within PARTITION_CLOCK_REACH um, whose driver's arrival plus its wire comes closest to the
# target (record Clock skew across the levels).
set block [ord::get_db_block]

proc clock_arrival { pin } {
  with_output_to_variable report [list report_arrival -scene slow -digits 3 $pin]
  if { ![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late] } {
    return ""
  }
  expr { ($early + $late) / 2 }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set units [$block getDbUnitsPerMicron]
foreach { pin_name delay } $::env(PARTITION_CLOCK_DELAY) {
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  set start [clock_arrival $pin]
  if { $start == "" } {
    utl::error FLW 955 "no rising clock arrival at $pin_name"
  }
  set target [expr { $start + $delay }]
  set box [$iterm getBBox]
  set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || $net == $old_net } {
      continue
    }
    foreach candidate [$net getITerms] {
      if { ![$candidate isOutputSignal] } {
        continue
      }
      set driver [$candidate getInst]
      if { [[$driver getMaster] isBlock] } {
        continue
      }
      set dbox [$driver getBBox]
      set distance [expr { (abs(([$dbox xMin] + [$dbox xMax]) / 2 - $px) + abs(([$dbox yMin] + [$dbox yMax]) / 2 - $py)) / double($units) }]
      if { $distance > $::env(PARTITION_CLOCK_REACH) } {
        continue
      }
      set arrival [clock_arrival [sta::db_to_sta_pin $candidate]]
      if { $arrival == "" } {
        continue
      }
      # about 0.1 ps a micron of wire at the slow corner
      set cost [expr { abs($arrival + 0.1 * $distance - $target) }]
      if { $best == "" || $cost < [lindex $best 0] } {
        set best [list $cost $net $arrival $distance]
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 956 "no clock net within $::env(PARTITION_CLOCK_REACH) um of $pin_name"
  }
  lassign $best cost net arrival distance
  $iterm disconnect
  $iterm connect $net
  estimate_parasitics -placement
  set now [clock_arrival $pin]
  utl::info FLW 957 [format "%s: from %s to %s (driver at %.1f ps, %.1f um away), pin at %.1f ps, %.1f ps later" \
    $pin_name [$old_net getName] [$net getName] $arrival $distance $now [expr { $now - $start }]]
}

source [file join [file dirname [file dirname [file normalize [info script]]]] scripts post_cts.tcl]
