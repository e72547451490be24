# a copy of a stand-alone SDC in which one port budget is moved by a time in ps,
# on every port that matches the pattern

lassign $argv sdc_file kind side pattern shift copy_file

set stream [open $sdc_file]
set lines [split [read $stream] \n]
close $stream

set delay [format {^(set_%s_delay )([-0-9.]+)( .* -%s .*\[get_ports \{([^\}]+)\}\])$} $kind $side]
set moved 0
set copy {}
foreach line $lines {
  if { [regexp $delay $line -> command value rest port] && [string match $pattern $port] } {
    set line "$command[format %.4f [expr { $value + $shift }]]$rest"
    incr moved
  }
  lappend copy $line
}
if { $moved == 0 } {
  error "no $kind delay -$side on $pattern in $sdc_file"
}

set stream [open $copy_file w]
puts -nonewline $stream [join $copy \n]
close $stream
puts "$moved $kind delays -$side on $pattern moved by $shift ps"
