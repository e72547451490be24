# usage: tclsh eco_patch_size.tcl PATCH LIMIT
# Counts the gates of a functional patch: every new cell and every new register that the patch
# adds. Inputs that move to other nets and cells that it removes are listed beside them but not
# counted, since they add no logic.
lassign $argv patch_file limit

set gates 0
set registers 0
set moves 0
set removed 0
set handle [open $patch_file]
while { [gets $handle line] >= 0 } {
  switch [lindex $line 0] {
    cell { incr gates }
    register { incr registers }
    move { incr moves }
    remove { incr removed }
    net - connect - clock {}
    default {
      puts "FAIL line not understood: $line"
      exit 1
    }
  }
}
close $handle

set total [expr { $gates + $registers }]
puts "patch $patch_file: $gates new gates, $registers new registers, $moves moved inputs, $removed removed cells"
if { $total >= $limit } {
  puts "FAIL $total new cells, the limit is under $limit"
  exit 1
}
puts "PASS $total new cells, under $limit"
