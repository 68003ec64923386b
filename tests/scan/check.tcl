# Holds a chain file against the record of a scan shift simulation
#   tclsh check.tcl CHAINS RECORD FLOPS
lassign $argv chain_file record_file flop_file

proc verdict {failed} {
  puts [expr {$failed ? "SCAN FAIL" : "SCAN PASS"}]
  exit $failed
}

proc fail {message} {
  puts "FAIL $message"
  verdict 1
}

foreach file [list $chain_file $record_file $flop_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

set file [open $flop_file]
set index 0
set flop_index {}
foreach flop [split [string trim [read $file]] \n] {
  dict set flop_index $flop $index
  incr index
}
close $file

# Record
set file [open $record_file]
if {![regexp {^ports (\d+) flops (\d+) cycles (\d+) seed (\d+)$} [gets $file] -> ports flops cycles seed]} {
  fail "$record_file has no header"
}
set applied {}
set observed {}
set states {}
while {[gets $file line] >= 0} {
  lassign $line kind cycle first second
  if {$kind eq "shift"} {
    dict set applied $cycle $first
    dict set observed $cycle $second
  } elseif {$kind eq "state"} {
    dict set states $cycle $first
  }
}
close $file
if {[dict size $applied] != $cycles || $flops != [dict size $flop_index]} {
  fail "$record_file holds [dict size $applied] of $cycles cycles and $flops flops"
}

# Chain lines: index, domain, scan_in, scan_out, length, then the flops from
# scan_in to scan_out
set file [open $chain_file]
set chains {}
set place {}
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split [string trim $line] " "]
  lassign $fields chain domain in_port out_port length
  set members [lrange $fields 5 end]
  if {![regexp {^scan_in\[(\d+)\]$} $in_port -> in] || ![regexp {^scan_out\[(\d+)\]$} $out_port -> out]
      || $in >= $ports || $out >= $ports} {
    fail "chain $chain names the ports $in_port and $out_port"
  }
  if {$length != [llength $members]} {
    fail "chain $chain gives length $length and lists [llength $members] flops"
  }
  if {$length + [dict size $states] > $cycles} {
    fail "chain $chain is too long for a record of $cycles cycles"
  }
  set indices {}
  foreach flop $members {
    if {![dict exists $flop_index $flop]} {
      fail "chain $chain lists $flop, which is no scan flop of the netlist"
    }
    if {[dict exists $place $flop]} {
      fail "$flop is on chain $chain and on chain [dict get $place $flop]"
    }
    dict set place $flop $chain
    lappend indices [dict get $flop_index $flop]
  }
  lappend chains [list $chain $domain $in $out $indices]
}
close $file
if {[dict size $place] != $flops} {
  fail "[expr {$flops - [dict size $place]}] scan flops of the netlist are on no chain"
}

# Each SDFH inverts, so the flop at position p of a chain holds after edge k
# the bit shifted in at edge k - p + 1, inverted when p is odd. Strings in
# the record have port 0 and flop 0 last.
set failed 0
foreach entry $chains {
  lassign $entry chain domain in out indices
  set length [llength $indices]
  set in_at [expr {$ports - 1 - $in}]
  set out_at [expr {$ports - 1 - $out}]
  set parity [expr {$length % 2}]

  set checked 0
  set wrong 0
  set unknown 0
  for {set cycle $length} {$cycle <= $cycles} {incr cycle} {
    set value [string index [dict get $observed $cycle] $out_at]
    set expected [expr {[string index [dict get $applied [expr {$cycle - $length + 1}]] $in_at] ^ $parity}]
    incr checked
    if {$value ni {0 1}} {
      incr unknown
    } elseif {$value != $expected} {
      incr wrong
    }
  }

  set flop_wrong 0
  set flop_unknown 0
  set first_wrong 0
  dict for {cycle state} $states {
    set position 1
    foreach index $indices {
      set value [string index $state [expr {$flops - 1 - $index}]]
      set expected [expr {[string index [dict get $applied [expr {$cycle - $position + 1}]] $in_at] ^ ($position % 2)}]
      if {$value ni {0 1}} {
        incr flop_unknown
      } elseif {$value != $expected} {
        if {$first_wrong == 0 || $position < $first_wrong} {
          set first_wrong $position
        }
        incr flop_wrong
      }
      incr position
    }
  }

  set name "chain $chain $domain scan_in\[$in\] scan_out\[$out\] length $length"
  if {$wrong || $unknown || $flop_wrong || $flop_unknown} {
    set failed 1
    puts "FAIL $name: scan_out $wrong of $checked cycles wrong and $unknown unknown,\
flops $flop_wrong wrong from position $first_wrong and $flop_unknown unknown"
  } else {
    puts "PASS $name: scan_out $checked cycles, every flop [dict size $states] cycles"
  }
}
puts "[llength $chains] chains, $flops scan flops, $cycles shift cycles, seed $seed"
verdict $failed
