# Vias from the M5 straps onto the SRAMs' M4 supply pins, drawn so that each
# via's M4 pad is clean on its own.
#
# The SRAMs have no layout, so at the top, where a partition is one cell of
# the GDS, the pads of these vias stand without the pins under them. The
# grid's generated vias fill the pin's height (96 nm, an even multiple of
# M4's 24 nm width, which the deck's M4.W.3 bars), and break M4.W.3 there.
# Each is replaced by two single-cut VIA45, one at the lower and one at the
# upper edge of the pin, so that each pad is 24 nm high, its edges on the
# 24 nm grid of M4, and the two pads 48 nm apart.
#
# The signal pins are on the memory's M4 at its pin edge (west in R0, east
# mirrored), and their wires end up to 48 nm inside it. A strap that crosses
# the memory within 100 nm of that edge gets no via, since its pad would
# stand within M4's spacing of those wire ends.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set nm [expr {$dbu / 1000.0}]
set single_via [$tech findVia VIA45]
if { $single_via == "NULL" } {
  error "pdn_sram_vias: no VIA45 in the technology"
}
set m4 [$tech findLayer M4]
set pin_height [expr {round(96 * $nm)}]
set pad_half [expr {round(12 * $nm)}]
set grid [expr {round(24 * $nm)}]
set edge_keep [expr {round(100 * $nm)}]

set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend memories $inst
  }
}

set replaced 0
set added 0
set skipped 0
array set kept {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] || [$sbox getBlockVia] == "NULL" } {
        continue
      }
      set via [$sbox getBlockVia]
      if { [[$via getBottomLayer] getName] != "M4" } {
        continue
      }
      set xc [$sbox xCenter]
      set yc [$sbox yCenter]
      set over {}
      foreach inst $memories {
        set box [$inst getBBox]
        if { $xc > [$box xMin] && $xc < [$box xMax] && $yc > [$box yMin] && $yc < [$box yMax] } {
          set over $inst
          break
        }
      }
      if { $over == "" } {
        continue
      }
      # the via's M4 shape spans the pin's height
      set y0 ""
      foreach shape [$sbox getViaBoxes] {
        if { [$shape getTechLayer] == $m4 } {
          set y0 [$shape yMin]
          set y1 [$shape yMax]
        }
      }
      if { $y0 == "" } {
        error "pdn_sram_vias: via at ($xc, $yc) over [$over getName] has no M4 shape"
      }
      if { $y1 - $y0 != $pin_height } {
        error "pdn_sram_vias: via at ($xc, $yc) over [$over getName] is [expr {($y1 - $y0) / $nm}] nm high, not a 96 nm pin"
      }
      if { $y0 % $grid != 0 } {
        error "pdn_sram_vias: pin edge at $y0 over [$over getName] is off the 24 nm grid of M4"
      }
      set box [$over getBBox]
      if { [string match MY* [$over getOrient]] || [$over getOrient] == "R180" } {
        set edge_distance [expr {[$box xMax] - $xc}]
      } else {
        set edge_distance [expr {$xc - [$box xMin]}]
      }
      odb::dbSBox_destroy $sbox
      if { $edge_distance < $edge_keep } {
        incr skipped
        continue
      }
      incr replaced
      set kept([$over getName],$net_name) 1
      foreach y [list [expr {$y0 + $pad_half}] [expr {$y1 - $pad_half}]] {
        odb::dbSBox_create $swire $single_via $xc $y STRIPE
        incr added
      }
    }
  }
}

if { $replaced == 0 } {
  error "pdn_sram_vias: no grid via on an SRAM pin was found"
}
foreach inst $memories {
  foreach net_name {VDD VSS} {
    if { ![info exists kept([$inst getName],$net_name)] } {
      error "pdn_sram_vias: [$inst getName] has no $net_name via left away from its pin edge"
    }
  }
}
puts "pdn_sram_vias: $replaced vias on SRAM supply pins replaced by $added single-cut vias,\
  $skipped within [expr {$edge_keep / $nm}] nm of a memory's pin edge left out"
