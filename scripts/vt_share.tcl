#!/usr/bin/env tclsh

lassign $argv netlist limit_pct
if {$netlist eq "" || $limit_pct eq ""} {
  puts stderr "usage: vt_share.tcl NETLIST LIMIT_PCT"
  exit 2
}

# count standard cells by threshold flavor
set file [open $netlist]
set text [read $file]
close $file
array set count {R 0 L 0 SL 0}
foreach {match flavor} [regexp -all -inline -line {^\s*\w+_ASAP7_75t_(R|L|SL)\s} $text] {
  incr count($flavor)
}

set cells [expr {$count(R) + $count(L) + $count(SL)}]
if {$cells == 0} {
  puts stderr "$netlist: no ASAP7 cells found"
  exit 1
}
set share [expr {100.0 * $count(SL) / $cells}]
puts [format "%s: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%, limit %s%%)" \
  $netlist $cells $count(R) $count(L) $count(SL) $share $limit_pct]
if {$share > $limit_pct} {
  puts stderr "$netlist: SLVT share [format %.1f $share]% is over the limit of $limit_pct%"
  exit 1
}
