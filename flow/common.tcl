# Session setup shared by the OpenROAD stages

# Libraries: the slow corner up to placement, and the fast one beside it from
# the clock tree on, where hold is repaired
if {[info exists ::flow_corners]} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# A constraint that names nothing, or an endpoint left untimed, stops the flow
proc read_constraints {sdc} {
  tee -quiet -variable sdc_log [list read_sdc $sdc]
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA.*$} $sdc_log]
  if {[llength $problems]} {
    puts [join $problems \n]
    error "$sdc: [llength $problems] warnings while reading the constraints"
  }
  tee -quiet -variable setup_log [list check_setup -verbose]

  # Scan-in pins stay open until the chains are stitched, so they are the
  # only unconstrained endpoints allowed here.
  set findings {}
  set items {}
  set heading ""
  foreach line [split $setup_log \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string match "  *" $line]} {
      set heading $line
      dict set items $heading 0
      continue
    }
    dict incr items $heading
    if {[string match "*unconstrained endpoints*" $heading] && [string match "*/SI" [string trim $line]]} {
      continue
    }
    lappend findings "$heading [string trim $line]"
  }
  dict for {heading count} $items {
    if {$count == 0} {
      lappend findings $heading
    }
  }
  if {[llength $findings]} {
    puts [join [lrange $findings 0 49] \n]
    error "check_setup: [llength $findings] unconstrained or unclocked items"
  }
}

# scan_en is left free in placement, so that its tree is buffered and sized
# like any other net. Its paths are not timed at the functional period, since
# it changes only between modes. Sign-off holds it by case analysis instead.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Cell choice and wire estimates, once the design is loaded
proc stage_setup {} {
  set_dont_use $::env(DONT_USE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
