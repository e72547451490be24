# Signal nets whose pins span more than LONG_NET_LENGTH um are held to
# LONG_NET_LAYERS. Unheld, the router laid the top's nets over 60 um 19% on
# M2 and 24% on M4 (run C4), at about twice the resistance of M6 and M7,
# where the estimates had taken the upper layers.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit [expr { $::env(LONG_NET_LENGTH) * $units }]

set long_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  if { [llength $xs] < 2 } {
    continue
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $span > $limit } {
    lappend long_nets [$net getName]
  }
}

hold_nets_to_layers $long_nets $::env(LONG_NET_LAYERS)
utl::info FLW 970 "[llength $long_nets] signal nets over $::env(LONG_NET_LENGTH) um held to $::env(LONG_NET_LAYERS)"
