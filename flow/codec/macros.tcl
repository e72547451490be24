# staging srams at the west and east edges over the band of L2 registers,
# pins facing the logic between them, like the bank's columns; a row of all
# three shared too few channel tracks among their 1,550 data pins

proc find_sram { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 902 "expected one memory matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

set core [[ord::get_db_block] getCoreArea]
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]
set core_south [um [$core yMin]]

# rows for the registers of the 1,170 L2 pins, next to their pins
set l2_band 13.5

set y [expr { $core_south + $l2_band }]
set gap 1.08

# stages 0 and 1 along the south band, stage 2 above stage 0. Flipped
# upside down, each has its write data low, toward the L2 read data below,
# and its read data high, toward the fill bus pins on the north edge.
set stage0 [find_sram *u_stage0*]
set stage1 [find_sram *u_stage1*]
set stage2 [find_sram *u_stage2*]
set width [um [[$stage0 getMaster] getWidth]]
set height [um [[$stage0 getMaster] getHeight]]
place_macro -macro_name [$stage0 getName] -location [list $core_west $y] -orientation R180
place_macro -macro_name [$stage1 getName] -location [list [expr { $core_east - $width }] $y] -orientation MX
place_macro -macro_name [$stage2 getName] -location [list $core_west [expr { $y + $height + $gap }]] -orientation R180

# the tile-state sram above stage 1
set tile_state [find_sram *u_tile_state*]
set tile_state_width [um [[$tile_state getMaster] getWidth]]
place_macro -macro_name [$tile_state getName] \
  -location [list [expr { $core_east - $tile_state_width }] [expr { $y + $height + $gap }]] -orientation R0
