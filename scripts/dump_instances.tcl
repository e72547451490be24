read_db $::env(DUMP_DB)

set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend lines "[$inst getName] [[$inst getMaster] getName]"
}
set out [open $::env(DUMP_LIST).new w]
puts $out [join [lsort $lines] \n]
close $out
file rename -force $::env(DUMP_LIST).new $::env(DUMP_LIST)
puts "[llength $lines] instances of $::env(DUMP_DB) written to $::env(DUMP_LIST)"
