# Chain file with the last flop of chain 1 listed at the end of chain 2, so
# each length is off by one
# expect: FAIL chain 1
# expect: FAIL chain 2
lassign $argv input output
set in [open $input]
set lines [split [string trimright [read $in] \n] \n]
close $in
set out [open $output w]
foreach line $lines {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    1 {
      set moved [lindex $fields end]
      set fields [lreplace [lrange $fields 0 end-1] 4 4 [expr {[lindex $fields 4] - 1}]]
    }
    2 {
      set fields [lreplace [concat $fields [list $moved]] 4 4 [expr {[lindex $fields 4] + 1}]]
    }
  }
  puts $out [join $fields " "]
}
close $out
