# Edits on the routed database, shared by the ECO stage's steps
# (flow/eco_repair.tcl, flow/clock_split.tcl): the cells and nets as they
# were before an edit, legalization of the new and resized cells alone, and
# the wires taken out of every net whose pins changed, for the incremental
# global route and the detailed route that follow (flow/eco_route.tcl)

# Each cell's master, by name
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Each signal net's pins with their cells' masters, places and orientations:
# a net whose entry changes, or a new net, is routed again. A master is
# named without its flavour, since flavours share their pins' shapes (see
# flow/vt_swap.tcl)
proc net_states {} {
  set block [ord::get_db_block]
  set states {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} footprint
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint \
                      {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# Only new and resized cells move in legalization; returns their count
proc legalize_changed {masters} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      incr moved
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  return $moved
}

# The wires of every net whose pins changed since the states given are
# taken out; returns the count of nets to route again
proc unroute_changed {before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}
