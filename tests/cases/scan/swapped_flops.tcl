# Chain file with two neighbouring flops of chain 5 swapped, which only the
# flop values show, since the length still holds
# expect: FAIL chain 5
lassign $argv input output
set in [open $input]
set out [open $output w]
while {[gets $in line] >= 0} {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "5"} {
    set first [lindex $fields 105]
    set fields [lreplace $fields 105 106 [lindex $fields 106] $first]
  }
  puts $out [join $fields " "]
}
close $in
close $out
