# Holds the placed ldc and the flow's settings to the floorplan and scan targets
read_db $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0
set reported {}

proc result {item faults} {
  global passed failed reported
  if {[llength $faults]} {
    incr failed
    foreach fault $faults {
      lappend reported $fault
    }
    foreach fault [lrange $faults 0 19] {
      puts "FAIL $item: $fault"
    }
    if {[llength $faults] > 20} {
      puts "FAIL $item: ... [expr {[llength $faults] - 20}] more"
    }
  } else {
    incr passed
    puts "PASS $item"
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc path {inst} {
  string map {\\ ""} [$inst getName]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set side [expr {$core_right - $core_left}]

# Outline and utilization
set faults {}
if {[$die dx] != [$die dy] || [$core dx] != [$core dy]} {
  lappend faults "die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um: not square"
}
set stat [open $::env(SYNTH_STAT)]
regexp {Chip area for module '\\?\S+': ([0-9.]+)} [read $stat] -> synth_area
close $stat
set start_utilization [expr {100.0 * $synth_area / ($side * $side)}]
set target $::env(CORE_UTILIZATION)
if {$::env(CORE_SIDE) eq "" && ($start_utilization > $target || $start_utilization < $target - 2)} {
  lappend faults [format "starting utilization %.1f%%, target %s%%" $start_utilization $target]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set placed_utilization [expr {100.0 * $placed_area / ($side * $side)}]
if {$placed_utilization > 70.0} {
  lappend faults [format "placed utilization %.1f%% leaves no room for the tree and repair" $placed_utilization]
}
result [format "outline: core %.2f um square, %.1f%% at synthesis, %.1f%% placed" $side $start_utilization $placed_utilization] $faults

# Macros
set banks {0 {} 1 {}}
set mesh {}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256" && [regexp {^g_lane\[(\d)\]\.} [path $inst] -> lane]} {
    dict lappend banks $lane $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend mesh $inst
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[path $inst] outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "[path $inst] has orientation [$inst getOrient], only R0 and MY are allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "[path $inst] is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst} {
      continue
    }
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "[path $inst] overlaps [path $other]"
      continue
    }
    # The SRAMs' pins lie within 48 nm of their outline, and their M4
    # obstruction covers the whole outline: next to a shape that wide, M4
    # needs 72 nm (the technology LEF's spacing table), so two macros
    # stand at least that far apart
    set dx [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set dy [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    set apart [expr {max($dx, $dy)}]
    if {$apart < round(0.072 * $dbu) && [string compare [path $inst] [path $other]] < 0} {
      lappend faults "[path $inst] stands [expr {round($apart * 1000.0 / $dbu)}] nm from [path $other], at least 72 nm needed"
    }
  }
}
result "macros: [llength $macros] inside the core, upright or mirrored, fixed, no overlap, at least 72 nm apart" $faults

# Bank groups
# Lane 0 sits against the west edge and lane 1 against the east edge. The
# outer column has its pins towards the channel, the inner column too.
set faults {}
set group_top {}
foreach {lane edge outer_orient inner_orient} {0 west MY R0 1 east R0 MY} {
  set lane_banks [dict get $banks $lane]
  if {[llength $lane_banks] != 4} {
    lappend faults "lane $lane has [llength $lane_banks] banks"
    continue
  }
  set columns {}
  foreach inst $lane_banks {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  if {[dict size $columns] != 2} {
    lappend faults "lane $lane banks stand in [dict size $columns] columns, expected 2"
    continue
  }
  set xs [lsort -integer [dict keys $columns]]
  if {$edge eq "west"} {
    set outer [dict get $columns [lindex $xs 0]]
    set inner [dict get $columns [lindex $xs 1]]
    set gap [expr {[um [[[lindex $outer 0] getBBox] xMin]] - $core_left}]
    set channel [um [expr {[[[lindex $inner 0] getBBox] xMin] - [[[lindex $outer 0] getBBox] xMax]}]]
  } else {
    set outer [dict get $columns [lindex $xs 1]]
    set inner [dict get $columns [lindex $xs 0]]
    set gap [expr {$core_right - [um [[[lindex $outer 0] getBBox] xMax]]}]
    set channel [um [expr {[[[lindex $outer 0] getBBox] xMin] - [[[lindex $inner 0] getBBox] xMax]}]]
  }
  if {$gap > 0.5} {
    lappend faults [format "lane %d banks stand %.2f um off the %s edge" $lane $gap $edge]
  }
  if {abs($channel - $::env(BANK_CHANNEL)) > 1.0} {
    lappend faults [format "lane %d channel %.2f um, planned %s um" $lane $channel $::env(BANK_CHANNEL)]
  }
  foreach inst $outer {
    if {[$inst getOrient] ne $outer_orient} {
      lappend faults "lane $lane outer bank [path $inst] is [$inst getOrient], expected $outer_orient"
    }
  }
  foreach inst $inner {
    if {[$inst getOrient] ne $inner_orient} {
      lappend faults "lane $lane inner bank [path $inst] is [$inst getOrient], expected $inner_orient"
    }
  }
  set bottoms [lsort -unique [lmap inst $lane_banks {[$inst getBBox] yMin}]]
  set tops [lsort -unique [lmap inst $lane_banks {[$inst getBBox] yMax}]]
  if {[llength $bottoms] != 2 || [llength $tops] != 2} {
    lappend faults "lane $lane banks do not form two rows"
  }
  set top [um [tcl::mathfunc::max {*}$tops]]
  dict set group_top $lane $top
  if {$core_top - $top < $::env(NORTH_BAND) - 1.0} {
    lappend faults [format "lane %d banks leave a north band of %.1f um, planned %s um" $lane [expr {$core_top - $top}] $::env(NORTH_BAND)]
  }
}
result "bank groups: two columns per lane against its edge, pins towards the channel" $faults

# Mesh-row SRAMs above their lanes' banks, pins towards the centre
set faults {}
if {[llength $mesh] != 2} {
  lappend faults "[llength $mesh] mesh-row SRAMs, expected 2"
} else {
  set centre [expr {($core_left + $core_right) / 2.0}]
  foreach inst $mesh {
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set lane [expr {$x < $centre ? 0 : 1}]
    set facing [expr {$lane == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $facing} {
      lappend faults "[path $inst] is [$inst getOrient], its pins must face the centre ($facing)"
    }
    if {[dict exists $group_top $lane] && [um [$box yMin]] < [dict get $group_top $lane]} {
      lappend faults "[path $inst] is not above lane $lane's banks"
    }
  }
}
result "mesh SRAMs: north band, pins towards the centre" $faults

# Keep-outs
# No standard cell or row within a macro's halo, and no row piece too short
# to carry a tap.
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [path $inst] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set faults {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [um [expr {[$box xMax] - [$box xMin]}]]
  if {$length < $::env(ROW_MIN_WIDTH) - 1e-6} {
    lappend faults [format "row %s is %.2f um long" [$row getName] $length]
  }
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend faults "row [$row getName] enters the halo of $name"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend faults "[path $inst] lies in the halo of $name"
    }
  }
}
result "keep-outs: $::env(MACRO_HALO_X) x $::env(MACRO_HALO_Y) um halos, rows of at least $::env(ROW_MIN_WIDTH) um" $faults

# Pin sides
set mesh_x {}
foreach inst $mesh {
  lappend mesh_x [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
}
set lowest_bank $core_top
foreach inst [dict get $banks 1] {
  set lowest_bank [expr {min($lowest_bank, [um [[$inst getBBox] yMin]])}]
}
set faults {}
set top_layer [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set edges {}
  if {[$box yMax] == [$die yMax]} {lappend edges north}
  if {[$box yMin] == [$die yMin]} {lappend edges south}
  if {[$box xMax] == [$die xMax]} {lappend edges east}
  if {[$box xMin] == [$die xMin]} {lappend edges west}
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend faults "$name is on [[$shape getTechLayer] getName], above $::env(MAX_ROUTING_LAYER)"
      }
    }
  }
  if {[string match m_axi_* $name]} {
    if {$edges ne "north" || ([llength $mesh_x] == 4 && ($x < [lindex $mesh_x 1] || $x > [lindex $mesh_x 2]))} {
      lappend faults [format "%s at %.1f %.1f is not on the north edge between the mesh SRAMs" $name $x $y]
    }
  } elseif {[string match pix_* $name]} {
    if {$edges ne "east" || $y > $lowest_bank} {
      lappend faults [format "%s at %.1f %.1f is not on the east edge below lane 1's banks" $name $x $y]
    }
  } elseif {[regexp {^(cfg_|ring_)} $name]} {
    if {$edges ne "south" || $x > $core_left + $side / 2.0} {
      lappend faults [format "%s at %.1f %.1f is not on the south edge towards the west" $name $x $y]
    }
  } elseif {$edges ne "south"} {
    lappend faults [format "%s at %.1f %.1f is not on the south edge" $name $x $y]
  }
}
result "pins: AXI north, pixels east, ring, clocks, resets and scan south, none west" $faults

# Routing layers
# Signals stop at M7 and only the supplies use M8 and M9.
set faults {}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend faults "the flow routes signals up to $::env(MAX_ROUTING_LAYER)"
}
set supply_layers {}
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && $special} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  if {!$special && [$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend faults "[$net getName] routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach layer $::env(POWER_LAYERS) {
  if {![dict exists $supply_layers $layer]} {
    lappend faults "no supply straps on $layer"
  }
}
result "routing layers: signals to $::env(MAX_ROUTING_LAYER), supplies on $::env(POWER_LAYERS)" $faults

# Scan flops
# Every flop but the asynchronous ones of the reset synchronizers is a scan
# flop, and every scan flop and clock gate takes scan_en through buffers only.
set scan_enable_nets [dict create [$block findNet scan_en] 1]
set frontier [list [$block findNet scan_en]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $scan_enable_nets [$out getNet]]} {
          dict set scan_enable_nets [$out getNet] 1
          lappend next [$out getNet]
        }
      }
    }
  }
  set frontier $next
}
set faults {}
set scan_flops 0
set other_flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    incr scan_flops
    set pin SE
  } elseif {[regexp {^ICG} $master]} {
    incr gates
    set pin SE
  } elseif {[regexp {^DFFASR} $master] && [string match *reset*sync* [path $inst]]} {
    incr other_flops
    continue
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend faults "[path $inst] is a $master, not a scan flop"
    continue
  } else {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || ![dict exists $scan_enable_nets $net]} {
    lappend faults "[path $inst]/$pin does not take scan_en"
  }
}
if {$scan_flops == 0} {
  lappend faults "no scan flops"
}
result "scan: $scan_flops scan flops and $gates clock gates on scan_en, $other_flops reset-synchronizer flops" $faults

# Scan chains
# Each chain is traced back from its scan_out port, through buffers and from
# each SI to the QN that drives it, to a scan_in port. Every scan flop must be
# on exactly one chain, and every chain in one clock domain.
set max_chain 1000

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
      error "clock of [path $inst] passes $master"
    }
  }
  set domain [[lindex [$net getBTerms] 0] getName]
  dict set domain_of_net $start $domain
  return $domain
}

set domain_of_net {}
set faults {}
set on_chain {}
set chain_start {}
set lengths {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match {scan_out\[*\]} $port]} {
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set start ""
  while {$start eq ""} {
    if {$net eq "NULL"} {
      set start "an open pin"
      break
    }
    foreach other [$net getBTerms] {
      if {[$other getIoType] eq "INPUT"} {
        set start [$other getName]
      }
    }
    if {$start ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set start "net [$net getName] without a driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[dict exists $on_chain $inst] && $port in [dict get $on_chain $inst]} {
        set start "a loop at [path $inst]"
        break
      }
      lappend flops $inst
      dict lappend on_chain $inst $port
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set start "[path $inst] ($master)"
    }
  }

  if {![string match {scan_in\[*\]} $start]} {
    lappend faults "$port traces back to $start, not to a scan_in port"
  } elseif {[dict exists $chain_start $start]} {
    lappend faults "$start starts the chains of [dict get $chain_start $start] and $port"
  } else {
    dict set chain_start $start $port
  }
  if {[llength $flops] == 0} {
    lappend faults "$port carries no scan flop"
    continue
  }
  lappend lengths [llength $flops]
  if {[llength $flops] > $max_chain} {
    lappend faults "the chain of $port holds [llength $flops] flops, more than $max_chain"
  }
  if {[regexp {(^|\.)first_stage(\[\d+\])?(\$|$)} [path [lindex $flops 0]]]} {
    lappend faults "the chain of $port ends on the synchronizer first stage [path [lindex $flops 0]]"
  }
  set domains {}
  foreach inst $flops {
    if {[catch {clock_domain [[$inst findITerm CLK] getNet]} domain]} {
      lappend faults $domain
    } else {
      dict set domains $domain 1
    }
  }
  if {[dict size $domains] > 1} {
    lappend faults "the chain of $port mixes [join [dict keys $domains] { and }]"
  }
}
set orphans {}
set shared {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $on_chain $inst]} {
    lappend orphans [path $inst]
  } elseif {[llength [dict get $on_chain $inst]] > 1} {
    dict lappend shared [join [dict get $on_chain $inst] { and }] [path $inst]
  }
}
dict for {ports members} $shared {
  lappend faults "[llength $members] scan flops are on the chains of $ports, such as [lindex $members 0]"
}
if {[llength $orphans]} {
  lappend faults "[llength $orphans] scan flops are on no chain, such as [lindex $orphans 0]"
}
if {[llength $lengths] == 0} {
  set lengths 0
}
result "scan chains: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]\
flops from scan_in to scan_out, at most $max_chain, one clock domain each, none ending on a first stage" $faults

# A broken case passes when each fault that it announces was found
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  set case [open $::env(CASE)]
  set expected [regexp -all -inline -line {^# expect: (.*)$} [read $case]]
  close $case
  set passed 0
  set failed 0
  foreach {line fault} $expected {
    if {[lsearch -glob $reported "*$fault*"] >= 0} {
      incr passed
      puts "PASS case [file tail $::env(CASE)]: caught '$fault'"
    } else {
      incr failed
      puts "FAIL case [file tail $::env(CASE)]: missed '$fault'"
    }
  }
  if {$passed == 0 && $failed == 0} {
    incr failed
    puts "FAIL case [file tail $::env(CASE)]: announces no fault"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
