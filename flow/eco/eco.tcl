source $::env(SCRIPTS_DIR)/load.tcl
load_design parent.odb parent.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set eco $::env(ECO_NAME)

# timing of the parent on its routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# the scoreboard's room and the hub, as the floorplan left them
set room_property [odb::dbStringProperty_find $block scoreboard_room]
if { $room_property == "NULL" } {
  utl::error FLW 971 "the database keeps no scoreboard_room"
}
lassign [$room_property getValue] room_x0 room_y0 room_x1 room_y1
set hub_west [expr { [[[$block findInst u_bank1] getBBox] xMax] / double($units) }]
set hub_east [expr { [[[$block findInst u_codec] getBBox] xMin] / double($units) }]
utl::info FLW 972 "scoreboard room $room_x0 $room_y0 $room_x1 $room_y1, hub $hub_west to $hub_east"

# The setup slack of each existing driver whose net the patch gives new loads, as the parent
# has it, decides below whether that driver gets a repeater of its own.
set parent_slack [dict create]
set patch [open $::env(ECO_PATCH)]
while { [gets $patch line] >= 0 } {
  set words [split $line " "]
  if { [lindex $words 0] != "connect" && [lindex $words 0] != "move" } {
    continue
  }
  set net [$block findNet [lindex $words 3]]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      dict set parent_slack $key [get_property [sta::db_to_sta_pin $iterm] slack_max]
    }
  }
}
close $patch

global_route -start_incremental

# the patch, line by line; every net whose pins change is routed again
set touched [dict create]
set new_insts {}
set new_registers {}
set scan_en_net [[$block findBTerm scan_en] getNet]
set patch [open $::env(ECO_PATCH)]
while { [gets $patch line] >= 0 } {
  set words [split $line " "]
  set kind [lindex $words 0]
  switch $kind {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    cell {
      lassign [lrange $words 1 2] name master_name
      set master [$db findMaster $master_name]
      if { $master == "NULL" } {
        utl::error FLW 973 "no master $master_name"
      }
      lappend new_insts [odb::dbInst_create $block $master $name]
    }
    register {
      # The layout's registers are scan flops, so a new register is the scan flop of its
      # drive and threshold.
      lassign [lrange $words 1 2] name master_name
      if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
        utl::error FLW 974 "no scan flop for $master_name"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
      lappend new_insts $inst
      lappend new_registers $inst
    }
    connect - move {
      lassign [lrange $words 1 3] name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if { $inst == "NULL" || $net == "NULL" } {
        utl::error FLW 975 "patch line names what the database lacks: $line"
      }
      set iterm [$inst findITerm $pin]
      set old_net [$iterm getNet]
      if { $old_net != "NULL" } {
        dict set touched [$old_net getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched $net_name 1
    }
    clock {
      # new registers join the clock leaf of their nearest register, after placement
    }
    remove {
      set inst [$block findInst [lindex $words 1]]
      if { $inst == "NULL" } {
        utl::error FLW 976 "no cell [lindex $words 1] to remove"
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
    }
    default {
      utl::error FLW 977 "patch line not understood: $line"
    }
  }
}
close $patch
utl::info FLW 978 "[llength $new_insts] new cells, [dict size $touched] nets with other pins"

# filler and decap cells by row, to give way to new cells
set fill_rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE_SPACER" && ![string match DECAP* [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach row [dict keys $fill_rows] {
  dict set fill_rows $row [lsort -integer -index 0 [dict get $fill_rows $row]]
}

# The nearest run of touching fill cells that is wide enough is removed and the new cell
# takes its place, so that no other cell moves.
proc place_on_fill { inst x y } {
  global fill_rows
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row cells} $fill_rows {
    set dy [expr { abs($row - $y) }]
    if { $best != {} && $dy >= [lindex $best 0] } {
      continue
    }
    set count [llength $cells]
    for { set i 0 } { $i < $count } { incr i } {
      lassign [lindex $cells $i] start end
      set cost [expr { $dy + abs($start - $x) }]
      if { $best != {} && $cost >= [lindex $best 0] } {
        continue
      }
      set j $i
      while { $end - $start < $width && $j + 1 < $count && [lindex $cells [expr { $j + 1 }] 0] == $end } {
        incr j
        set end [lindex $cells $j 1]
      }
      if { $end - $start >= $width } {
        set best [list $cost $row $i $j]
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 979 "no room for [$inst getName]"
  }
  lassign $best cost row i j
  set cells [dict get $fill_rows $row]
  set first [lindex $cells $i 2]
  set orient [$first getOrient]
  set start [lindex $cells $i 0]
  foreach item [lrange $cells $i $j] {
    odb::dbInst_destroy [lindex $item 2]
  }
  dict set fill_rows $row [lreplace $cells $i $j]
  $inst setOrient $orient
  $inst setLocation $start $row
  $inst setPlacementStatus PLACED
}

# New cells go where the pins they connect are: a few passes move each new cell to the median,
# in x and in y, of its drivers and loads, new ones included, while new registers, the
# scoreboard's flags, stay in the scoreboard's room. A cell that ends in the hub is held to the
# room. The scoreboard's entries of the outer banks sit by those banks, up to 400 um away, and new
# cells of theirs stay with them. Partition pins are left out: they are registered, so their long
# wires cost less than a detour of the logic, which took a flag's input 160 um east of the room
# and back in one layout of ECO 2 and missed the 1 ns bound by 350 ps. The median, not the mean,
# and a cell's loads weigh as much as all its inputs: with the mean, the last gate of ECO 2's
# new read multiplexer stood 160 um east of the rest, drawn by one input 400 um away, and the
# flags' read path crossed the register file three times and missed setup by 424 ps; with the
# plain median, a gate whose inputs came half from the east end of the register file stood
# there, 170 um from the rest of its tree, and the address decode's read path missed by 248
# ps. A tree of gates that ends on one register now gathers by it.
proc pin_location { iterm } {
  global new_cell_places
  set inst [$iterm getInst]
  if { [dict exists $new_cell_places [$inst getName]] } {
    return [dict get $new_cell_places [$inst getName]]
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

proc median { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr { $count / 2 }]
  if { $count % 2 } {
    return [lindex $sorted $middle]
  }
  return [expr { ([lindex $sorted [expr { $middle - 1 }]] + [lindex $sorted $middle]) / 2.0 }]
}

set room_x [expr { ($room_x0 + $room_x1) / 2.0 * $units }]
set room_y [expr { ($room_y0 + $room_y1) / 2.0 * $units }]
set new_cell_places [dict create]
foreach inst $new_insts {
  dict set new_cell_places [$inst getName] [list $room_x $room_y]
}
for { set pass 0 } { $pass < 10 } { incr pass } {
  foreach inst $new_insts {
    if { [lsearch -exact $new_registers $inst] >= 0 } {
      continue
    }
    set xs {}
    set ys {}
    set out_xs {}
    set out_ys {}
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set points {}
      foreach other [$net getITerms] {
        if { [$other getInst] == $inst || [[$other getInst] isBlock] } {
          continue
        }
        if { ([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal]) } {
          lappend points [pin_location $other]
        }
      }
      if { [llength $points] == 0 } {
        continue
      }
      # a pin's place is the mean of its own net's far ends
      set px 0.0
      set py 0.0
      foreach point $points {
        set px [expr { $px + [lindex $point 0] }]
        set py [expr { $py + [lindex $point 1] }]
      }
      if { [$iterm isOutputSignal] } {
        lappend out_xs [expr { $px / [llength $points] }]
        lappend out_ys [expr { $py / [llength $points] }]
      } else {
        lappend xs [expr { $px / [llength $points] }]
        lappend ys [expr { $py / [llength $points] }]
      }
      incr count
    }
    # the loads weigh as much as all the inputs together
    set weight [expr { max(1, [llength $xs]) }]
    foreach x $out_xs y $out_ys {
      for { set k 0 } { $k < $weight } { incr k } {
        lappend xs $x
        lappend ys $y
      }
    }
    if { $count > 0 } {
      dict set new_cell_places [$inst getName] [list [median $xs] [median $ys]]
    }
  }
}

set in_room 0
foreach inst $new_insts {
  lassign [dict get $new_cell_places [$inst getName]] x y
  if { $x > $hub_west * $units && $x < $hub_east * $units } {
    set x [expr { min(max($x, $room_x0 * $units), $room_x1 * $units) }]
    set y [expr { min(max($y, $room_y0 * $units), $room_y1 * $units) }]
    incr in_room
  }
  place_on_fill $inst [expr { int($x) }] [expr { int($y) }]
}
set new_cell_places [dict create]
utl::info FLW 980 "$in_room of [llength $new_insts] new cells placed in the scoreboard's room"

# New registers take the clock leaf and the scan_en branch of the nearest register of the same
# clock, and join its scan chain right after that register. A scan enable taken from the port's
# own net missed hold by 76 ps, since every other flop sits behind the scan_en tree. SDFH has only
# QN, so each flop inverts the shifted bit, as the chain file says.
if { [llength $new_registers] > 0 } {
  set clock_flops {}
  foreach cell [all_registers -clock [get_clocks clk] -cells] {
    set flop [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$flop getMaster] getName]] && [lsearch $new_registers $flop] < 0
         && ![string match spare_* [$flop getName]] } {
      lappend clock_flops $flop
    }
  }
  set chains [open $::env(ECO_CHAINS_IN)]
  set chain_lines [split [string trimright [read $chains] "\n"] "\n"]
  close $chains

  # the top's clk chain
  set header_index -1
  set members {}
  for { set i 0 } { $i < [llength $chain_lines] } { incr i } {
    set fields [lindex $chain_lines $i]
    if { [lindex $fields 0] == "chain" } {
      set header_index [expr { [lindex $fields 3] == "clk" ? $i : -1 }]
      continue
    }
    if { $header_index >= 0 } {
      lappend members [lindex $fields 1]
    }
  }
  if { [llength $members] == 0 } {
    utl::error FLW 981 "no clk scan chain in $::env(ECO_CHAINS_IN)"
  }

  foreach flop $new_registers {
    set box [$flop getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set nearest ""
    set nearest_distance 0
    foreach other $clock_flops {
      set other_box [$other getBBox]
      set distance [expr { abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y) }]
      # a synchronizer's stages feed nothing but the next stage and the chain
      set position [lsearch -exact $members [$other getName]]
      if { $position < 0 || $position == [llength $members] - 1 || [string match *sync* [$other getName]] } {
        continue
      }
      if { $nearest == "" || $distance < $nearest_distance } {
        set nearest $other
        set nearest_distance $distance
      }
    }
    set leaf [[$nearest findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    dict set touched [$leaf getName] 1
    set enable [[$nearest findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    dict set touched [$enable getName] 1

    set position [lsearch -exact $members [$nearest getName]]
    set next [$block findInst [lindex $members [expr { $position + 1 }]]]
    set shift_net [[$nearest findITerm QN] getNet]
    [$flop findITerm SI] connect $shift_net
    set next_si [$next findITerm SI]
    $next_si disconnect
    $next_si connect [[$flop findITerm QN] getNet]
    dict set touched [$shift_net getName] 1
    set members [linsert $members [expr { $position + 1 }] [$flop getName]]
    utl::info FLW 982 "[$flop getName] on clock leaf [$leaf getName], in the clk chain after [$nearest getName]"
  }

  set chains [open $::env(RESULTS_DIR)/scan_chains.txt w]
  set header_index -1
  foreach line $chain_lines {
    if { [lindex $line 0] == "chain" } {
      if { [lindex $line 3] == "clk" } {
        set header_index 1
        regsub {flops [0-9]+} $line "flops [llength $members]" header
        puts $chains $header
        set position 0
        foreach name $members {
          puts $chains "$position $name"
          incr position
        }
      } else {
        set header_index -1
        puts $chains $line
      }
    } elseif { $header_index < 0 } {
      puts $chains $line
    }
  }
  close $chains
} else {
  file copy -force $::env(ECO_CHAINS_IN) $::env(RESULTS_DIR)/scan_chains.txt
}

# A new cell whose partner sits far away, such as a flag set by bank 3's evict message 350 um
# east of the room, drives or is driven by a long wire: the first layout of ECO 2 broke the slew
# limit at 17 pins, up to 794 ps. Each such connection gets repeaters at most 100 um apart, each
# on the fill nearest its point on the line. Repeaters every 60 um cost the register read
# across the clock crossing 170 ps beyond its 1 ns bound.
set span [expr { 100 * $units }]

# the new cells are small, so wires that they drive themselves are cut at 70 um
set new_span [expr { 70 * $units }]
set repeaters 0

proc touch_pins { inst } {
  global touched
  foreach pin [$inst getITerms] {
    if { [$pin getNet] != "NULL" && [[$pin getNet] getSigType] == "SIGNAL" } {
      dict set touched [[$pin getNet] getName] 1
    }
  }
}

proc distance { a b } {
  lassign [pin_location $a] ax ay
  lassign [pin_location $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# A new register whose loads reach more than 20 um, or a new gate with two or more loads that far,
# drives them all through one repeater next to it. Without it a flag's SDFHx1 drove four wires to
# the chains of repeaters that start 57 um out, and its output slew was 453 ps against the limit
# of 320. A gate with one far load drives that load's chain itself: a repeater of its own cost
# 49 ps on the address decode's path.
set reach [expr { 20 * $units }]
set driver_buffers {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set loads {}
    set far 0
    foreach other [$net getITerms] {
      if { [$other getInst] == $inst || ![$other isInputSignal] } {
        continue
      }
      lappend loads [sta::db_to_sta_pin $other]
      if { [distance $iterm $other] > $reach } {
        incr far
      }
    }
    if { $far == 0 || ($far == 1 && [lsearch -exact $new_registers $inst] < 0) } {
      continue
    }
    lassign [pin_location $iterm] x y
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $loads \
      -location [list [expr { $x / $units }] [expr { $y / $units }]] -buffer_name ${eco}_driver -net_name ${eco}_driver_net]
    set buffer [$block findInst [$buffer getName]]
    place_on_fill $buffer [expr { int($x) }] [expr { int($y) }]
    touch_pins $buffer
    lappend driver_buffers $buffer
    incr repeaters
  }
}
set new_insts [concat $new_insts $driver_buffers]

set connections {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [lsearch {CLK SE SI} [[$iterm getMTerm] getName]] >= 0 } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] == $inst } {
        continue
      }
      if { [$iterm isInputSignal] && [$other isOutputSignal] } {
        lappend connections [list $other $iterm]
      } elseif { [$iterm isOutputSignal] && [$other isInputSignal] } {
        lappend connections [list $iterm $other]
      }
    }
  }
}

# A new load more than 20 um from an existing driver whose paths have less than 80 ps of setup
# slack in the parent also gets a repeater next to that driver, so that its other paths see one
# more pin and no more wire: without it a new address decode slowed the register file's read of
# other words by 6 ps past the base's worst path. A driver with more slack takes a new load up to
# 50 um away itself: one gate and that wire cost it far less than 80 ps. Isolating every driver
# took 184 repeaters in ECO 2, past its limit of 200 cells added; isolating only those under 80
# ps left partition pins and small gates driving up to 86 um of new wire before the first
# repeater of a chain, with slews up to 1,090 ps, so every connection longer than 50 um starts
# with a repeater next to its driver. A new load within 30 um of a critical driver takes no
# repeater either: the repeater costs about 60 ps, more than that much wire costs a small driver.
set isolate_slack 80.0
set isolate_near [expr { 30 * $units }]
set isolate_reach [expr { 50 * $units }]
set isolated 0
set line_repeaters {}
foreach connection $connections {
  lassign $connection source load
  lassign [pin_location $source] source_x source_y
  lassign [pin_location $load] load_x load_y
  set distance [expr { abs($source_x - $load_x) + abs($source_y - $load_y) }]
  set source_inst [$source getInst]
  set existing [expr { [lsearch -exact $new_insts $source_inst] < 0 }]
  set key "[$source_inst getName]/[[$source getMTerm] getName]"
  set critical [expr { ![dict exists $parent_slack $key] || [dict get $parent_slack $key] < $isolate_slack }]
  set isolate [expr { $existing && (($critical && $distance > $isolate_near) || $distance > $isolate_reach) }]
  if { $isolate } {
    set count [expr { int(ceil($distance / double($span))) }]
    incr isolated
  } elseif { $existing || [lsearch -exact $driver_buffers $source_inst] >= 0 } {
    set count [expr { int($distance / $span) }]
  } else {
    set count [expr { int($distance / $new_span) }]
  }
  set target $load
  for { set k 1 } { $k <= $count } { incr k } {
    set share [expr { $isolate ? ($k - 0.05) / $count : $k / ($count + 1.0) }]
    set x [expr { $load_x + ($source_x - $load_x) * $share }]
    set y [expr { $load_y + ($source_y - $load_y) * $share }]
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [sta::db_to_sta_pin $target] \
      -location [list [expr { $x / $units }] [expr { $y / $units }]] -buffer_name ${eco}_repeater -net_name ${eco}_repeater_net]
    set buffer [$block findInst [$buffer getName]]
    place_on_fill $buffer [expr { int($x) }] [expr { int($y) }]
    touch_pins $buffer
    lappend line_repeaters $buffer
    set target [$buffer findITerm A]
    incr repeaters
  }
}
utl::info FLW 984 "$repeaters repeaters: [llength $driver_buffers] beside new cells that drive far loads, the rest on [llength $connections] connections of the new cells, $isolated of them isolated from existing drivers"

check_placement -verbose

# wires of every net whose pins changed are routed anew
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1

# fill where the new cells left gaps
filler_placement -prefix ${eco}_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# timing of the revision on its routed wires, at both corners: read back from the extraction's
# SPEF, since the extraction alone gave the ECO 1 revision a worst setup slack of +83 ps, where
# the same wires read back for both corners give +17 ps, and ECO 2 -98 ps
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco.spef
read_spef $::env(RESULTS_DIR)/6_1_eco.spef

# Setup repair restricted to the new cells. The layout step places cells by their pins, not by
# their paths' slack: in ECO 2 the read of EVENT bit 4 from the address decode ran through about
# 170 um of new gates and repeaters and missed setup by 98 ps here (80.6 ps in sign-off). Each
# new cell on a path that misses setup takes the SLVT flavour of its master, which has the same
# footprint and pins, so no cell moves and no wire changes; existing cells are left as they are,
# and the rounds stop once no failing path holds a new cell that is not SLVT yet. In ECO 2 one
# round set 7 cells to SLVT, and sign-off's setup slack went from -80.6 to +12.7 ps.
set eco_cells [dict create]
foreach inst [concat $new_insts $line_repeaters] {
  dict set eco_cells [$inst getName] 1
}
proc slvt_master { master } {
  global db
  if { ![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt] } {
    return NULL
  }
  return [$db findMaster ${base}_ASAP7_75t_SL]
}
set swapped {}
for { set round 0 } { $round < 8 } { incr round } {
  # the cells of a round are found first and swapped after, since a swap renews the timer's pins
  set round_cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$path_end pin]]
    set slack [format %.1f [expr { [$path_end slack] * 1e12 }]]
    foreach pin [[$path_end path] pins] {
      if { [$pin is_top_level_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { $inst == "NULL" } {
        continue
      }
      set name [$inst getName]
      if { ![dict exists $eco_cells $name] || [dict exists $round_cells $name] } {
        continue
      }
      if { [slvt_master [$inst getMaster]] != "NULL" } {
        dict set round_cells $name "on a path into $endpoint at $slack ps"
      }
    }
  }
  if { [dict size $round_cells] == 0 } {
    break
  }
  dict for {name reason} $round_cells {
    set inst [$block findInst $name]
    set faster [slvt_master [$inst getMaster]]
    utl::info FLW 985 "round $round: $name [[$inst getMaster] getName] to [$faster getName], $reason"
    $inst swapMaster $faster
    lappend swapped $name
  }
}
utl::info FLW 986 "[llength $swapped] new cells set to SLVT on paths that miss setup"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
