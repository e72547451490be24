# The scoreboard keeps spare room for later ECO cells. The part of the hub
# that holds most of it after global placement is held to a lower density,
# and an incremental placement spreads the cells to it; the box stays on
# the block as the property scoreboard_room for the checks.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the hub lies between bank 1 and the codec
set hub_west [expr { [[[$block findInst u_bank1] getBBox] xMax] / double($units) }]
set hub_east [expr { [[[$block findInst u_codec] getBBox] xMin] / double($units) }]

set xs {}
set ys {}
foreach inst [$block getInsts] {
  if { ![string match *u_scoreboard* [$inst getName]] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
  if { $x > $hub_west && $x < $hub_east } {
    lappend xs $x
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
  }
}
if { [llength $xs] == 0 } {
  utl::error FLW 908 "no placed scoreboard cells in the hub"
}

# a tenth of the cells at each side are left out of the box
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set low [expr { [llength $xs] / 10 }]
set high [expr { [llength $xs] - 1 - $low }]
set region [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
create_blockage -region $region -max_density $::env(SCOREBOARD_DENSITY)
global_placement -incremental -density [place_density_with_lb_addon]
odb::dbStringProperty_create $block scoreboard_room "$region $::env(SCOREBOARD_DENSITY)"
utl::info FLW 909 "scoreboard region $region held to $::env(SCOREBOARD_DENSITY)% of its rows"
