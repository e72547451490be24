# staging srams in a row above the band of L2 registers along the south
# edge, the tile-state sram above the west one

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
set l2_band 10.8

# stage 0 faces stage 1 across a channel that serves both, stage 2 at the
# east edge faces the narrower channel behind stage 1
set stages [list [find_sram *u_stage0*] [find_sram *u_stage1*] [find_sram *u_stage2*]]
set width [um [[[lindex $stages 0] getMaster] getWidth]]
set free [expr { $core_east - $core_west - 3 * $width }]
set site 0.054
set shared_channel [expr { $site * round(2.0 * $free / 3 / $site) }]

set y [expr { $core_south + $l2_band }]
place_macro -macro_name [[lindex $stages 0] getName] -location [list $core_west $y] -orientation MY
place_macro -macro_name [[lindex $stages 1] getName] -location [list [expr { $core_west + $width + $shared_channel }] $y] -orientation R0
place_macro -macro_name [[lindex $stages 2] getName] -location [list [expr { $core_east - $width }] $y] -orientation R0

# the tile-state lookup feeds the L2 read requests below and the fill
# control above, so it sits at the west edge just over the staging row
set tile_state [find_sram *u_tile_state*]
set stage_height [um [[[lindex $stages 0] getMaster] getHeight]]
set gap 1.08
place_macro -macro_name [$tile_state getName] -location [list $core_west [expr { $y + $stage_height + $gap }]] -orientation MY
