read_lef $::env(ABSTRACT_TECH_LEF)
read_lef $::env(ABSTRACT_LEF)

# a chip of the block with 20 um around it
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $::env(ABSTRACT_MACRO)]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] chip]
$block setDefUnits [$tech getDbUnitsPerMicron]
set margin [expr {20 * [$tech getDbUnitsPerMicron]}]
set width [expr {[$master getWidth] + 2 * $margin}]
set height [expr {[$master getHeight] + 2 * $margin}]
$block setDieArea [odb::Rect die 0 0 $width $height]
$block setCoreArea [odb::Rect core 0 0 $width $height]
source $::env(ABSTRACT_TRACKS)

set inst [odb::dbInst_create $block $master u_block]
place_macro -macro_name u_block -location [list 20 20]
set outline [$inst getBBox]

# one chip pin straight across from each signal pin, at the die's edge
set pins 0
foreach iterm [$inst getITerms] {
  if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
    continue
  }
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  if { [$box yMax] == [$outline yMax] } {
    set edge [list [$box xMin] [expr {$height - 84}] [$box xMax] $height]
  } elseif { [$box yMin] == [$outline yMin] } {
    set edge [list [$box xMin] 0 [$box xMax] 84]
  } elseif { [$box xMin] == [$outline xMin] } {
    set edge [list 0 [$box yMin] 84 [$box yMax]]
  } elseif { [$box xMax] == [$outline xMax] } {
    set edge [list [expr {$width - 84}] [$box yMin] $width [$box yMax]]
  } else {
    puts "error: [[$iterm getMTerm] getName] is not on the block's edge"
    exit 1
  }
  set name chip_[incr pins]
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$edge
  $bpin setPlacementStatus FIRM
  $iterm connect $net
}

set_routing_layers -signal M2-M9
global_route
detailed_route -output_drc $::env(ABSTRACT_ACCESS_DRC)

# each net's wire must reach from the chip pin to the block's pin
proc touches { wire_box box } {
  return [expr {[$wire_box xMin] <= [$box xMax] && [$wire_box xMax] >= [$box xMin] &&
    [$wire_box yMin] <= [$box yMax] && [$wire_box yMax] >= [$box yMin]}]
}

set unrouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    incr unrouted
    continue
  }
  set wire_box [$wire getBBox]
  set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
  if { ![touches $wire_box [$bpin getBBox]] || ![touches $wire_box [[lindex [$net getITerms] 0] getBBox]] } {
    incr unrouted
  }
}
set markers [file size $::env(ABSTRACT_ACCESS_DRC)]
puts "$pins signal pins, $unrouted not reached from the chip's edge, [expr {$markers > 0 ? "router markers in $::env(ABSTRACT_ACCESS_DRC)" : "no router marker"}]"
if { $pins == 0 || $unrouted > 0 || $markers > 0 } {
  puts "ACCESS FAIL"
  exit 1
}
puts "ACCESS PASS"
