# A broken floorplan for tests/check_floorplan.tcl, applied to the placed
# design before the checks. Each fault below must be reported.
# expect: outer bank
# expect: has orientation R90
# expect: is not on the north edge
# expect: lies in the halo of
# expect: does not take scan_en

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
