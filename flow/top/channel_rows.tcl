# The plain channels between partitions carry wires only: beside the
# partitions, which close M1 to M5, they are the top's only way down to the
# lower layers. Cells there (the scoreboard's registers for banks 2 and 3
# and their repeaters, in the first placement on this die) left more nets
# crossing the channel east of the codec than it has tracks. The rows that
# the tap step leaves in a channel, and their tap and end cells, are
# removed; repeaters stand in the strips above and below.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [$inst getBBox]
  }
}

# a channel: between the east edge of one partition and the west edge of
# the next, over the height that both share, and no wider than the plan's
# 12 um, which leaves out the hub
set channels {}
foreach west $partitions {
  set next ""
  foreach east $partitions {
    if { [$east xMin] >= [$west xMax] && ($next == "" || [$east xMin] < [$next xMin]) } {
      set next $east
    }
  }
  if { $next != "" && [$next xMin] - [$west xMax] <= 12 * [$block getDbUnitsPerMicron] } {
    lappend channels [list [$west xMax] [expr { max([$west yMin], [$next yMin]) }] \
      [$next xMin] [expr { min([$west yMax], [$next yMax]) }]]
  }
}

proc inside { box channel } {
  lassign $channel x_low y_low x_high y_high
  return [expr { [$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high }]
}

set removed_cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  foreach channel $channels {
    if { [inside [$inst getBBox] $channel] } {
      odb::dbInst_destroy $inst
      incr removed_cells
      break
    }
  }
}
set removed_rows 0
foreach row [$block getRows] {
  foreach channel $channels {
    if { [inside [$row getBBox] $channel] } {
      odb::dbRow_destroy $row
      incr removed_rows
      break
    }
  }
}
if { [llength $channels] != 3 || $removed_rows == 0 } {
  utl::error FLW 915 "[llength $channels] channels and $removed_rows rows in them, where the floorplan has three channels with rows"
}
utl::info FLW 916 "$removed_rows rows and $removed_cells tap and end cells removed from [llength $channels] channels"
