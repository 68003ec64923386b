# Floorplan: outline, macros, rows and taps, pins, scan flops
source [file dirname [info script]]/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
set_dont_use $::env(DONT_USE)
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Outline
# The core is square and holds the synthesized cells and the macros at the
# starting utilization. Its side is a whole number of 2.16 um steps (8 rows,
# 45 M4 tracks, 40 sites), so rows, tracks and sites line up at the core origin.
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set step 2.16
if {$::env(CORE_SIDE) ne ""} {
  set side $::env(CORE_SIDE)
} else {
  set side [expr {ceil(sqrt($design_area * 100.0 / $::env(CORE_UTILIZATION)) / $step) * $step}]
}
set margin $::env(CORE_MARGIN)
set die [expr {$side + 2 * $margin}]
initialize_floorplan -die_area "0 0 $die $die" \
  -core_area "$margin $margin [expr {$margin + $side}] [expr {$margin + $side}]" \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
utl::report "Core side [format %.2f $side] um for [format %.0f $design_area] um2 of cells and macros, [format %.1f [expr {100.0 * $design_area / ($side * $side)}]]% utilization"

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $side}]
set core_top [expr {$margin + $side}]

# Macros by master and instance path
proc find_macros {master prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set path [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string equal -length [string length $prefix] $prefix $path]} {
      lappend found $inst
    }
  }
  lsort -command compare_names $found
}

# Bank b of a lane is the last index in its path, so banks sort by it
proc compare_names {a b} {
  set key_a [regexp -all -inline {\d+} [$a getName]]
  set key_b [regexp -all -inline {\d+} [$b getName]]
  foreach x $key_a y $key_b {
    if {$x ne $y} {
      return [expr {($x eq "" ? -1 : $x) - ($y eq "" ? -1 : $y)}]
    }
  }
  string compare [$a getName] [$b getName]
}

proc place_macro_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::report [format "Macro %-50s %-3s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# Macro x on sites and M5 tracks, y on M4 tracks, so the pins on the long
# edge line up with the M4 routing grid.
set macro_x_grid 0.432
set macro_y_grid 0.048

# Tile-cache banks
# Each lane's four banks stand in two columns against its side of the core,
# pins facing the channel between the columns. Banks 0 and 1 (top blocks of
# a tile) form the upper row, 2 and 3 the lower row, outer column first.
set bank_width 33.25
set bank_height 84.0
# The upper bank stands a gap above the lower one. Abutted, the upper
# bank's lowest pin (rd_out[0], 48 nm above its edge) stood 48 nm from the
# lower bank's M4 obstruction, where M4 next to a shape wider than 25 nm
# needs 72 nm; the router kept those four spacing violations through every
# pass. Two M4 pitches keep every shape of each bank 96 nm from the other.
set bank_gap [expr {2 * $macro_y_grid}]
set group_bottom [snap [expr {$core_top - $::env(NORTH_BAND) - 2 * $bank_height - $bank_gap}] $macro_y_grid]
set inner_left [snap [expr {$core_left + $bank_width + $::env(BANK_CHANNEL)}] $macro_x_grid]
set outer_right [snap [expr {$core_right - $bank_width}] $macro_x_grid]
set inner_right [snap [expr {$outer_right - $::env(BANK_CHANNEL) - $bank_width}] $macro_x_grid]

set lane_columns {
  0 {outer_x core_left outer_orient MY inner_x inner_left inner_orient R0}
  1 {outer_x outer_right outer_orient R0 inner_x inner_right inner_orient MY}
}
foreach {lane columns} $lane_columns {
  set banks [find_macros fakeram7_256x256 "g_lane\[$lane\]."]
  if {[llength $banks] != 4} {
    error "lane $lane has [llength $banks] tile-cache banks, expected 4"
  }
  set outer_x [set [dict get $columns outer_x]]
  set inner_x [set [dict get $columns inner_x]]
  set upper [expr {$group_bottom + $bank_height + $bank_gap}]
  place_macro_at [lindex $banks 0] $outer_x $upper [dict get $columns outer_orient]
  place_macro_at [lindex $banks 1] $inner_x $upper [dict get $columns inner_orient]
  place_macro_at [lindex $banks 2] $outer_x $group_bottom [dict get $columns outer_orient]
  place_macro_at [lindex $banks 3] $inner_x $group_bottom [dict get $columns inner_orient]
}

# Mesh-row SRAMs
# Upright against the north edge, above the inner column of their lane's
# banks, pins towards the centre. The first by name serves lane 0.
set mesh [find_macros fakeram_256x64 ""]
if {[llength $mesh] != 2} {
  error "found [llength $mesh] mesh-row SRAMs, expected 2"
}
set mesh_width 16.72
set mesh_height 42.0
set mesh_y [snap [expr {$core_top - $mesh_height}] $macro_y_grid]
place_macro_at [lindex $mesh 0] [snap [expr {$inner_left + $bank_width - $mesh_width}] $macro_x_grid] $mesh_y MY
place_macro_at [lindex $mesh 1] $inner_right $mesh_y R0

# Rows, keep-outs and taps
# Rows within the halo of a macro are removed, and so is any row piece
# narrower than the minimum, since such a piece would get no tap.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) \
  -halo_width_y $::env(MACRO_HALO_Y) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# Pins
# AXI at the north edge between the mesh SRAMs, pixels on the east edge
# below lane 1's banks, and the ring, clocks, resets and scan on the south
# edge with the ring towards the south-west. The west edge has no pins.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set mesh_left_end [expr {[[[lindex $mesh 0] getBBox] xMax] / double($dbu)}]
set mesh_right_start [expr {[[[lindex $mesh 1] getBBox] xMin] / double($dbu)}]
set centre [expr {$die / 2.0}]

set_io_pin_constraint -region "top:[expr {$mesh_left_end + 4}]-[expr {$mesh_right_start - 4}]" \
  -pin_names [port_names m_axi_*]
set_io_pin_constraint -region "right:[expr {$core_bottom + 4}]-[expr {$group_bottom - 4}]" \
  -pin_names [port_names pix_*]
set_io_pin_constraint -region "bottom:[expr {$core_left + 4}]-[expr {$core_left + $side / 3}]" \
  -pin_names [port_names {cfg_* ring_clk ring_rst_n}]
set_io_pin_constraint -region "bottom:[expr {$centre - 12}]-[expr {$centre + 12}]" \
  -pin_names [port_names {core_clk core_rst_n scan_en scan_mode}]
set_io_pin_constraint -region "bottom:[expr {$centre + 16}]-[expr {$core_right - 4}]" \
  -pin_names [port_names {scan_in* scan_out*}]
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 4 -exclude left:*

source [file dirname [info script]]/scan_swap.tcl

# Legal macros only
source [file dirname [info script]]/macro_check.tcl

write_db $::env(ODB)
