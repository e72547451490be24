# the flop at the position takes the scan input of the flop before it, so
# that one drops out of the chain

lassign $argv netlist_file chain_file chain position copy_file

proc flop_at { chain_file chain position } {
  set file [open $chain_file]
  set current -1
  while { [gets $file line] >= 0 } {
    if { [regexp {^chain (\d+) } $line -> index] } {
      set current $index
    } elseif { $current == $chain && [lindex $line 0] == $position } {
      close $file
      return [string map {\\ {}} [lindex [split $line] 1]]
    }
  }
  close $file
  error "no flop at position $position of chain $chain in $chain_file"
}

# span of an instance's connections, from its name to the closing ");"
proc instance_span { text name } {
  set start [string first "\\$name " $text]
  if { $start < 0 } {
    set start [string first " $name (" $text]
  }
  if { $start < 0 } {
    error "no instance $name in the netlist"
  }
  return [list $start [string first ");" $text $start]]
}

proc scan_input { text name } {
  lassign [instance_span $text $name] start end
  if { ![regexp {\.SI\(([^)]*)\)} [string range $text $start $end] match net] } {
    error "$name has no SI connection"
  }
  return $net
}

set file [open $netlist_file]
set text [read $file]
close $file

set earlier [flop_at $chain_file $chain [expr { $position - 1 }]]
set flop [flop_at $chain_file $chain $position]
set bypass [scan_input $text $earlier]

lassign [instance_span $text $flop] start end
set connections [string range $text $start $end]
regsub {\.SI\([^)]*\)} $connections ".SI($bypass)" connections
set text [string replace $text $start $end $connections]

set file [open $copy_file w]
puts -nonewline $file $text
close $file
puts "$flop now takes $earlier's scan input $bypass"
