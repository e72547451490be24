# a copy of a DEF with one component moved east by a distance in um; a
# negative distance moves it west

lassign $argv def_file component distance copy_file

set file [open $def_file]
set text [read $file]
close $file

if { ![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] } {
  error "no units in $def_file"
}
set start [string first "\n    - $component " $text]
if { $start < 0 } {
  error "no component $component in $def_file"
}
set end [string first ";" $text $start]
set entry [string range $text $start $end]
if { ![regexp {^(.*\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \).*)$} $entry -> head x tail] } {
  error "$component has no placement"
}
set moved "$head[expr { $x + round($distance * $units) }]$tail"
set text [string replace $text $start $end $moved]

set file [open $copy_file w]
puts -nonewline $file $text
close $file
puts "$component moved from x $x to [expr { $x + round($distance * $units) }]"
