# The tree builder would give the memories a tree of their own, clocked
# apart from the registers. Their clock pins are taken off the clock here
# and hung on the register tree once it is built; the block keeps them as
# the property sram_clock_pins.
set block [ord::get_db_block]
set taken {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if { ![sta::is_clock $pin] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend taken [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
odb::dbStringProperty_create $block sram_clock_pins $taken
utl::info FLW 950 "[llength $taken] memory clock pins taken off the clock for the tree"
