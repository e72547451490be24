set block [ord::get_db_block]
set die [$block getDieArea]
set ::scan_die $die
set ::scan_entry_edge [expr { [info exists ::env(SCAN_ENTRY_EDGE)] ? $::env(SCAN_ENTRY_EDGE) : "north" }]
set last_excluded [expr { [info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : "*stage1*" }]

# scan flops by clock; SCAN_CHAINS lists index:clock for each chain
set flops_of [dict create]
set clock_of [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] index clock
  dict lappend chains_of $clock $index
  if { [dict exists $flops_of $clock] } {
    continue
  }
  dict set flops_of $clock {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    if { [dict exists $clock_of [$inst getName]] } {
      utl::error FLW 920 "[$inst getName] is clocked by [dict get $clock_of [$inst getName]] and $clock"
    }
    dict set clock_of [$inst getName] $clock
    dict lappend flops_of $clock $inst
  }
}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $clock_of [$inst getName]] } {
    utl::error FLW 921 "scan flop [$inst getName] is on no chain clock"
  }
}

# distance from the entry edge, and position along it
proc chain_coordinates { inst } {
  set die $::scan_die
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  switch $::scan_entry_edge {
    north { return [list [expr { [$die yMax] - $y }] [expr { $x - [$die xMin] }]] }
    south { return [list [expr { $y - [$die yMin] }] [expr { $x - [$die xMin] }]] }
    west { return [list [expr { $x - [$die xMin] }] [expr { [$die yMax] - $y }]] }
    east { return [list [expr { [$die xMax] - $x }] [expr { [$die yMax] - $y }]] }
  }
}

# bands across the travel, walked away from the edge and back, so that
# both ends of a chain lie near its pins
proc order_chain { flops band } {
  set outward {}
  set inward {}
  set keyed {}
  foreach inst $flops {
    lappend keyed [list {*}[chain_coordinates $inst] $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set half [expr { [llength $keyed] / 2 }]
  foreach {part direction} [list [lrange $keyed 0 [expr { $half - 1 }]] out \
                                [lrange $keyed $half end] in] {
    set bands [dict create]
    foreach item $part {
      dict lappend bands [expr { int([lindex $item 0] / $band) }] $item
    }
    set band_order [lsort -integer [dict keys $bands]]
    if { $direction == "in" } {
      set band_order [lreverse $band_order]
    }
    set flip 0
    foreach b $band_order {
      set members [lsort -real -index 1 [dict get $bands $b]]
      if { $flip } {
        set members [lreverse $members]
      }
      set flip [expr { !$flip }]
      foreach item $members {
        if { $direction == "out" } { lappend outward [lindex $item 2] } else { lappend inward [lindex $item 2] }
      }
    }
  }
  return [concat $outward $inward]
}

# a port's old driver, such as a tie cell behind a buffer, goes once it
# drives nothing
proc remove_unloaded_drivers { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm } else { incr loads }
    }
    if { $loads > 0 || $driver == "NULL" } {
      return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    if { [llength $inputs] > 1 } {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net [expr { [llength $inputs] == 1 ? [lindex $inputs 0] : "NULL" }]
  }
}

proc port_net { name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    utl::error FLW 922 "no port $name"
  }
  return $port
}

# SDFH has only QN, so every flop inverts the shifted bit; the chain file
# says so for the shift simulation
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {clock indexes} $chains_of {
  set flops [dict get $flops_of $clock]
  set indexes [lsort -integer $indexes]
  set count [llength $indexes]

  # bands about two flop spacings tall
  set area [expr { double([$die dx]) * [$die dy] }]
  set band [expr { 2.0 * sqrt($area / max(1, [llength $flops])) }]

  # split along the entry edge, lowest index first
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [chain_coordinates $inst] 1] $inst]
  }
  set keyed [lsort -real -index 0 $keyed]
  set share [expr { double([llength $keyed]) / $count }]

  for { set c 0 } { $c < $count } { incr c } {
    set index [lindex $indexes $c]
    set first [expr { int(round($c * $share)) }]
    set last [expr { int(round(($c + 1) * $share)) - 1 }]
    set members {}
    foreach item [lrange $keyed $first $last] {
      lappend members [lindex $item 1]
    }
    set chain [order_chain $members $band]

    # no chain ends on a synchronizer's first stage
    set end [expr { [llength $chain] - 1 }]
    while { $end >= 0 && [string match $last_excluded [[lindex $chain $end] getName]] } {
      incr end -1
    }
    if { $end < 0 } {
      utl::error FLW 923 "chain $index has only synchronizer flops"
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

    # scan_in, flop to flop, scan_out
    set previous_net [[port_net scan_in\[$index\]] getNet]
    if { $previous_net == "NULL" } {
      set previous_net [odb::dbNet_create $block scan_in_$index]
      [port_net scan_in\[$index\]] connect $previous_net
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if { $previous_net == "NULL" } {
        set previous_net [odb::dbNet_create $block scan_q_[$inst getName]]
        $output connect $previous_net
      }
    }
    set out_port [port_net scan_out\[$index\]]
    set old_net [$out_port getNet]
    if { $old_net != "NULL" } {
      $out_port disconnect
      remove_unloaded_drivers $old_net
    }
    $out_port connect $previous_net

    puts $chain_file "chain $index clock $clock in scan_in\[$index\] out scan_out\[$index\] flops [llength $chain] inverting 1"
    set position 0
    foreach inst $chain {
      puts $chain_file "$position [$inst getName]"
      incr position
    }
    utl::info FLW 924 "chain $index on $clock: [llength $chain] flops"
  }
}
close $chain_file
