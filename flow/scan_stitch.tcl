# Scan chains stitched by location on the globally placed design
source [file dirname [info script]]/common.tcl
read_db $::env(ODB_IN)
stage_setup

set block [ord::get_db_block]

proc path {inst} {
  string map {\\ ""} [$inst getName]
}

proc first_stage {inst} {
  regexp {(^|\.)first_stage(\[\d+\])?(\$|$)} [path $inst]
}

# The scan flop that a synchronizer's first stage feeds, straight or through
# the one gate of its reset, or "" when that is not a single flop
proc second_stage {inst} {
  set found {}
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    set next [$load getInst]
    if {[string match SDFH* [[$next getMaster] getName]]} {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend found $next
      }
      continue
    }
    if {![$load isInputSignal]} {
      continue
    }
    foreach out [$next getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach far [[$out getNet] getITerms] {
        if {[string match SDFH* [[[$far getInst] getMaster] getName]] && [[$far getMTerm] getName] eq "D"} {
          lappend found [$far getInst]
        }
      }
    }
  }
  set found [lsort -unique $found]
  expr {[llength $found] == 1 ? [lindex $found 0] : ""}
}

# The clock port behind a flop's clock buffers and gates
proc clock_domain {net} {
  global domain_of_net
  set start [$net getName]
  if {[dict exists $domain_of_net $start]} {
    return [dict get $domain_of_net $start]
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [path $inst] ($master), not by a buffer or clock gate"
    }
  }
  set domain [[lindex [$net getBTerms] 0] getName]
  if {$domain ni {core_clk ring_clk}} {
    error "clock net $start comes from the port $domain"
  }
  dict set domain_of_net $start $domain
  return $domain
}

# Whether a flop's output reaches, through logic, a flop, clock gate or
# macro clocked from the other clock port
proc crosses_domain {inst} {
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  set nets [list [[$inst findITerm QN] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict size $seen] > 50000} {
      error "the fan-out of [path $inst] is too large to trace"
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      set clock_pin [$next findITerm CLK]
      if {$clock_pin eq "NULL"} {
        set clock_pin [$next findITerm clk]
      }
      if {$clock_pin ne "NULL"} {
        if {[$clock_pin getNet] ne "NULL" && [clock_domain [$clock_pin getNet]] ne $domain} {
          return 1
        }
        continue
      }
      foreach out [$next getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return 0
}

# Splits a list of {flop x y} into parts of equal size by cutting the
# longer side of its bounding box, so that each part covers a compact region
proc split_region {members parts} {
  if {$parts == 1} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set members [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set lower_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $members]) * $lower_parts / $parts)}]
  concat [split_region [lrange $members 0 $cut-1] $lower_parts] \
    [split_region [lrange $members $cut end] [expr {$parts - $lower_parts}]]
}

# Scan flops by clock domain
set domain_of_net {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[path $inst]/SI is already connected"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops [clock_domain [[$inst findITerm CLK] getNet]] [list $inst $x $y]
}

# Chains per domain
# Each domain gets a share of the ports in proportion to its flops, and at
# least enough chains to stay within the length limit.
set max_length 1000
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set total 0
dict for {domain members} $flops {
  incr total [llength $members]
}
set shares {}
set least {}
dict for {domain members} $flops {
  set count [llength $members]
  dict set least $domain [expr {($count + $max_length - 1) / $max_length}]
  dict set shares $domain [expr {max([dict get $least $domain], round(double($ports) * $count / $total))}]
}
if {[tcl::mathop::+ {*}[dict values $least]] > $ports} {
  error "$total scan flops need more than $ports chains of $max_length"
}
while {[tcl::mathop::+ {*}[dict values $shares]] != $ports} {
  set surplus [expr {[tcl::mathop::+ {*}[dict values $shares]] > $ports}]
  set pick ""
  dict for {domain share} $shares {
    set load [expr {double([llength [dict get $flops $domain]]) / $share}]
    if {$surplus && $share > [dict get $least $domain] && ($pick eq "" || $load < $best)} {
      set pick $domain
      set best $load
    } elseif {!$surplus && ($pick eq "" || $load > $best)} {
      set pick $domain
      set best $load
    }
  }
  dict incr shares $pick [expr {$surplus ? -1 : 1}]
}

# Regions, numbered from west to east
set chains {}
dict for {domain members} $flops {
  foreach region [split_region $members [dict get $shares $domain]] {
    set xs [lmap member $region {lindex $member 1}]
    lappend chains [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $domain $region]
  }
}
set chains [lsort -integer -index 0 $chains]

# The ring_clk chains take the last ports, 38 and 39, which the constraints
# time against ring_clk
set chains [concat [lsearch -all -inline -exact -index 1 $chains core_clk] \
                   [lsearch -all -inline -exact -index 1 $chains ring_clk]]
set ring_chains [llength [lsearch -all -exact -index 1 $chains ring_clk]]
if {$ring_chains != 2 || [llength $chains] != 40} {
  error "the constraints expect 38 core_clk and 2 ring_clk chains, not [expr {[llength $chains] - $ring_chains}] and $ring_chains"
}

# Order within a region
# Columns of equal count run up and down in turn. For n flops spread evenly
# over w by h, about sqrt(n w / 3 h) columns give the shortest such tour. The
# count is rounded to an even number, so that both ends of a chain lie at the
# bottom of its region, towards the scan pins on the south edge.
set ordered {}
foreach chain $chains {
  lassign $chain centre domain region
  set count [llength $region]
  set xs [lmap member $region {lindex $member 1}]
  set ys [lmap member $region {lindex $member 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {2 * max(1, round(sqrt($count * double($width) / (3.0 * $height)) / 2.0))}]
  set region [lsort -integer -index 1 $region]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$count * $column / $columns}]
    set last [expr {$count * ($column + 1) / $columns - 1}]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -integer $direction -index 2 [lrange $region $first $last]] {
      lappend order [lindex $member 0]
    }
  }

  lappend ordered [list $domain $order]
}

# Synchronizer first stages
# Each first stage moves straight ahead of its own second stage, into that
# flop's chain, so that in shift it drives nothing else and never ends a
# chain. Should a chain still end on one, its last two flops swap places.
set first_stages {}
foreach chain $ordered {
  foreach inst [lindex $chain 1] {
    if {[first_stage $inst]} {
      lappend first_stages $inst
    }
  }
}
set paired 0
foreach inst $first_stages {
  set second [second_stage $inst]
  if {$second eq "" || [clock_domain [[$second findITerm CLK] getNet]] ne [clock_domain [[$inst findITerm CLK] getNet]]} {
    continue
  }
  set moved {}
  foreach chain $ordered {
    lassign $chain domain order
    set order [lsearch -all -inline -not -exact $order $inst]
    set at [lsearch -exact $order $second]
    if {$at >= 0} {
      set order [linsert $order $at $inst]
      incr paired
    }
    lappend moved [list $domain $order]
  }
  set ordered $moved
}
utl::report "Synchronizer first stages: [llength $first_stages], $paired of them straight ahead of their second stage"

# Chain ends
# The last flop of a chain drives its scan_out port in every mode. A flop
# whose output crosses into the other clock domain, or a synchronizer's first
# stage, would then reach a port besides its listed crossing, so the last flop
# that is neither, nor a second stage right behind its first, moves to the end.
set ends_moved 0
set ordered [lmap chain $ordered {
  lassign $chain domain order
  set at [expr {[llength $order] - 1}]
  while {$at >= 0 && ([first_stage [lindex $order $at]] || [crosses_domain [lindex $order $at]]
                      || ($at > 0 && [first_stage [lindex $order [expr {$at - 1}]]]))} {
    incr at -1
  }
  if {$at < 0} {
    error "a chain on $domain holds no flop that can end it"
  }
  if {$at != [llength $order] - 1} {
    set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]
    incr ends_moved
  }
  list $domain $order
}]
utl::report "Chain ends moved off a crossing or a first stage: $ends_moved"

# Stitching
# Each chain runs from scan_in through its port buffer to the first SI, from
# each QN to the next SI, and from the last QN through the port buffer to
# scan_out, which replaces the tie cell that held the port low.
set core [$block getCoreArea]
set lengths {}
set steps {}
set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report "# chain domain scan_in scan_out length, then the flops from scan_in to scan_out"
set index 0
foreach chain $ordered {
  lassign $chain domain order

  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq ""} {
    error "scan_out\[$index\] has no port buffer"
  }

  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads [$in_net getITerms]
  if {[llength $loads] == 0} {
    set in_buffer [odb::dbInst_create $block [$out_buffer getMaster] scan_in_buffer_$index]
    set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
    $in_buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [$core yMin]
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect $in_net
    set net [odb::dbNet_create $block scan_in_buffered_$index]
    [$in_buffer findITerm Y] connect $net
  } elseif {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  } else {
    error "scan_in\[$index\] already drives [llength $loads] pins"
  }

  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  set tie_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$index\] was driven by [path $tie], not by a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  # Chain rules
  set length [llength $order]
  if {$length > $max_length} {
    error "chain $index holds $length flops, more than $max_length"
  }
  foreach inst $order {
    set flop_domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$flop_domain ne $domain} {
      error "chain $index on $domain holds [path $inst] on $flop_domain"
    }
  }
  if {[first_stage [lindex $order end]]} {
    error "chain $index ends on the synchronizer first stage [path [lindex $order end]]"
  }

  puts $report "$index $domain scan_in\[$index\] scan_out\[$index\] $length [join [lmap inst $order {path $inst}]]"
  dict lappend lengths $domain $length
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    set from [$previous getLocation]
    set to [$inst getLocation]
    dict incr steps $domain [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set previous $inst
  }
  incr index
}
close $report

dict for {domain domain_lengths} $lengths {
  set flop_count [tcl::mathop::+ {*}$domain_lengths]
  set step [expr {[dict get $steps $domain] / double($flop_count - [llength $domain_lengths]) / [$block getDbUnitsPerMicron]}]
  utl::report [format "Scan chains on %s: %d chains of %d to %d flops, %d in all, %.2f um from flop to flop on average" \
    $domain [llength $domain_lengths] [tcl::mathfunc::min {*}$domain_lengths] [tcl::mathfunc::max {*}$domain_lengths] \
    $flop_count $step]
}
write_db $::env(ODB)

# Netlist for the shift simulation, without taps and fill
if {[info exists ::env(NETLIST)]} {
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)
}
