# Constant inputs of the partitions get tie cells of their own, beside the
# partition's pins. Synthesis ties the banks' unused tag bits (xq_tag[7:6])
# and the scan outputs that stand in the RTL with one tie cell; once the
# chains are stitched, the scan output leaves that net, and the tie cell
# then drives eight bank pins spread over 600 um through repair buffers,
# which broke the slew limit at two bank pins (run T5). Here each partition
# that a tie net reaches gets one tie cell of the same kind placed at its
# pins, and the old tie cell goes once it drives nothing.
#
# Runs after the scan chains are stitched and before the repairs; the tie
# cells are placed where their pins are and legalized with the rest. The
# spare cells' tie nets are left as they are.

set block [ord::get_db_block]
set made 0
set nets_split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match TIE* [$master getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set output $iterm
    }
  }
  if { $output == "NULL" } {
    continue
  }
  set net [$output getNet]
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  # the net's loads on partitions, by partition
  set partitions {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
      dict lappend partitions [[$iterm getInst] getName] $iterm
    }
  }
  if { [dict size $partitions] == 0 } {
    continue
  }
  incr nets_split
  dict for {partition pins} $partitions {
    # the pins' middle, in the row just outside the partition's edge
    set x 0
    set y 0
    foreach pin $pins {
      lassign [$pin getAvgXY] found pin_x pin_y
      if { !$found } {
        set box [$pin getBBox]
        set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      set x [expr { $x + $pin_x }]
      set y [expr { $y + $pin_y }]
    }
    set x [expr { round(double($x) / [llength $pins]) }]
    set y [expr { round(double($y) / [llength $pins]) }]
    set name tie_[string map {[ _ ] {} / _} $partition]_[string map {[ _ ] {} / _} [$net getName]]
    set tie [odb::dbInst_create $block $master $name]
    set tie_net [odb::dbNet_create $block ${name}_net]
    $tie_net setSigType SIGNAL
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    foreach pin $pins {
      $pin disconnect
      $pin connect $tie_net
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr made
    utl::info FLW 975 "[llength $pins] pins of $partition tied by $name"
  }
  # the old tie cell goes once nothing else takes its constant
  if { [llength [$net getITerms]] == 1 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
utl::info FLW 976 "$made partition tie cells on $nets_split tie nets"
