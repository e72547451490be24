# quad and result pins on the north edge in pipe order around the hub; clk
# and rst_n at the middle of the north edge; the L2 pins on the south
# edge under the codec pins they feed; AHB-Lite, fabric clock and reset and
# scan on the west edge, from release 1.0.1's abstract

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set north [expr { [$die yMax] / double($units) }]
set south [expr { [$die yMin] / double($units) }]

proc um { dbu } {
  return [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# the nearest M5 track, 0.048 um apart from 0.012 um
set track_pitch 0.048
proc on_track { x } {
  return [expr { 0.012 + 0.048 * round(($x - 0.012) / 0.048) }]
}

# the hub lies between bank 1 and the codec
set hub_west [um [[[$block findInst u_bank1] getBBox] xMax]]
set hub_east [um [[[$block findInst u_codec] getBBox] xMin]]
set hub_middle [expr { ($hub_west + $hub_east) / 2 }]

# bits of one pipe in a bus of four pipes
proc pipe_bits { bus pipe } {
  set ports [get_ports -quiet $bus*]
  set width [llength $ports]
  set lane [expr { $width / 4 }]
  set names {}
  for { set bit [expr { $pipe * $lane }] } { $bit < ($pipe + 1) * $lane } { incr bit } {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

set pipe_buses {quad_valid quad_ready quad_tile quad_pos quad_mask quad_state quad_face quad_sref
  quad_tag quad_depth result_valid result_tag result_mask}
set pipe_pins {}
for { set pipe 0 } { $pipe < 4 } { incr pipe } {
  foreach bus $pipe_buses {
    lappend pipe_pins {*}[pipe_bits $bus $pipe]
  }
}

# PIPE_PIN_TRACKS M5 tracks a pin, centred on the hub; the pins that the
# hub is too narrow for stand over the north strip beside it, whose rows
# take their repeaters
set pin_pitch [expr { $::env(PIPE_PIN_TRACKS) * $track_pitch }]
set span [expr { [llength $pipe_pins] * $pin_pitch }]
set x [on_track [expr { $hub_middle - $span / 2 }]]
foreach name $pipe_pins {
  place_pin -pin_name $name -layer M5 -location [list $x $north] -force_to_die_boundary
  set x [expr { $x + $pin_pitch }]
}
utl::info FLW 906 "[llength $pipe_pins] pipe pins over $span um centred on the hub at $hub_middle um"

# clk and rst_n at the middle of the north edge, where the clock tree's root
# stands
set die_middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $units }]
set slot [on_track $die_middle]
if { $slot < $x && $slot > $x - $span - $pin_pitch } {
  utl::error FLW 914 "the middle of the north edge at $die_middle um lies among the pipe pins"
}
place_pin -pin_name clk -layer M5 -location [list $slot $north] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr { $slot + $pin_pitch }] $north] -force_to_die_boundary

# each L2 pin under the codec pin of its net, through a port buffer if any
proc codec_pin_x { port } {
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for { set depth 0 } { $depth < 3 && [llength $pending] } { incr depth } {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$inst getName] == "u_codec" } {
          set box [$iterm getBBox]
          return [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
        }
        foreach other [$inst getITerms] {
          if { $other != $iterm && [$other getNet] != "NULL" && [[$other getMTerm] getSigType] == "SIGNAL" } {
            lappend next [$other getNet]
          }
        }
      }
    }
    set pending $next
  }
  return ""
}

set unmatched 0
foreach port [get_ports l2_*] {
  set name [get_name $port]
  set x [codec_pin_x $name]
  if { $x == "" } {
    incr unmatched
    continue
  }
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] $south] -force_to_die_boundary
}
if { $unmatched } {
  utl::error FLW 907 "$unmatched L2 ports reach no codec pin"
}

# The rest stand on the west edge where release 1.0.1 placed them, since the
# chip places copies from that abstract. The pin placer had put them after
# the first global placement, so a new placement moved them.
set west_table [open $::env(WEST_PINS)]
set west_pins [dict create]
foreach line [split [read $west_table] \n] {
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  lassign $line name layer x y width height
  dict set west_pins $name [list $layer $x $y $width $height]
}
close $west_table

set placed 0
foreach port [get_ports *] {
  set name [get_name $port]
  if { [string match quad_* $name] || [string match result_* $name] || [string match l2_* $name] || $name == "clk" || $name == "rst_n" } {
    continue
  }
  if { [[$block findBTerm $name] getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $west_pins $name] } {
    utl::error FLW 908 "port $name has no place on the west edge in $::env(WEST_PINS)"
  }
  lassign [dict get $west_pins $name] layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
if { $placed != [dict size $west_pins] } {
  utl::error FLW 909 "[dict size $west_pins] west pins listed, $placed ports placed"
}
utl::info FLW 910 "$placed pins on the west edge as release 1.0.1 placed them"
