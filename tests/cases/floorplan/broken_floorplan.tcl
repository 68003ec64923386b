# A broken floorplan for tests/check_floorplan.tcl, applied to the placed
# design before the checks. Each fault below must be reported.
# expect: outer bank
# expect: has orientation R90
# expect: at least 72 nm needed
# expect: is not on the north edge
# expect: lies in the halo of
# expect: does not take scan_en
# expect: scan flops are on the chains of
# expect: ends on the synchronizer first stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc first_instance {master_pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
}

# Lane 0's upper outer bank turned so that its pins face the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [[$inst getBBox] xMin] == [[$block getCoreArea] xMin]} {
    set origin [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$origin
    $inst setPlacementStatus FIRM
    break
  }
}

# Lane 1's lower inner bank moved up against the bank above it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [string match {g_lane?1?.*g_bank?3?*} [string map {\\ ""} [$inst getName]]]} {
    set lower $inst
  }
}
set above ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [[$inst getBBox] xMin] == [[$lower getBBox] xMin]
      && [[$inst getBBox] yMin] > [[$lower getBBox] yMin]} {
    set above $inst
  }
}
set origin [$lower getLocation]
$lower setPlacementStatus PLACED
$lower setLocation [lindex $origin 0] [expr {[[$above getBBox] yMin] - [[$lower getMaster] getHeight]}]
$lower setPlacementStatus FIRM

# A mesh SRAM rotated
set mesh [first_instance fakeram_256x64]
set origin [$mesh getLocation]
$mesh setPlacementStatus PLACED
$mesh setOrient R90
$mesh setLocation {*}$origin
$mesh setPlacementStatus FIRM

# An AXI pin moved to the west edge
place_pin -pin_name m_axi_arvalid -layer M4 -location {0 100} -pin_size {0.024 0.024} -force_to_die_boundary

# A register dropped beside a bank
set flop [first_instance SDFH*]
set bank [first_instance fakeram7_256x256]
$flop setLocation [expr {[[$bank getBBox] xMax] + round(0.5 * $dbu)}] [[$bank getBBox] yMin]

# A scan flop cut off from scan_en
[[first_instance SDFH*] findITerm SE] disconnect

# The scan flop that drives a scan_out port, behind the port buffer
proc chain_end {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The last flop of one chain takes its scan input from the last of another:
# the two easternmost core_clk chains, 37 and 36, away from the
# synchronizers, which the fault below needs intact up to its first stage
set last [chain_end "scan_out\[37\]"]
[$last findITerm SI] disconnect
[$last findITerm SI] connect [[[chain_end "scan_out\[36\]"] findITerm QN] getNet]

# A chain cut short after a synchronizer's first stage. Its scan_out buffer
# is found by following the chain from that flop, through any buffer on it.
set first_stage ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *.first_stage* [$inst getName]]} {
    set first_stage $inst
    break
  }
}
set net [[$first_stage findITerm QN] getNet]
set port_buffer ""
while {$port_buffer eq ""} {
  set next ""
  set buffered ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      set next [[$inst findITerm QN] getNet]
    } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {[llength [$out getBTerms]]} {
        set port_buffer $inst
      } elseif {[llength [$out getITerms]] == 2} {
        set buffered $out
      }
    }
  }
  if {$next eq ""} {
    set next $buffered
  }
  if {$port_buffer eq "" && $next eq ""} {
    error "the chain through [$first_stage getName] cannot be followed"
  }
  set net $next
}
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect [[$first_stage findITerm QN] getNet]
