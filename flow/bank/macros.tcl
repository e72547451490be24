# sram columns at the west and east core edges, depth above stencil,
# pins facing the logic between them

proc find_sram { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "expected one memory matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

set core [[ord::get_db_block] getCoreArea]
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]

# the gap keeps the edge pins of the two macros apart for the router
set stack_gap 1.08
set track 0.048

foreach {side plane_pair} {west even east odd} {
  set depth [find_sram *u_depth_${plane_pair}*]
  set stencil [find_sram *u_stencil_${plane_pair}*]
  set width [um [[$depth getMaster] getWidth]]

  # the pins are on the macro's west edge, so the west column is mirrored
  if { $side == "west" } {
    set x $core_west
    set orient MY
  } else {
    set x [expr { $core_east - $width }]
    set orient R0
  }

  # place_macro moves a macro up by as much as one M4 track to put its pins
  # on tracks, so aim one track low to stay inside the core
  set depth_y [expr { $core_north - $track - [um [[$depth getMaster] getHeight]] }]
  set stencil_y [expr { $depth_y - $stack_gap - [um [[$stencil getMaster] getHeight]] }]
  place_macro -macro_name [$depth getName] -location [list $x $depth_y] -orientation $orient
  place_macro -macro_name [$stencil getName] -location [list $x $stencil_y] -orientation $orient
}
