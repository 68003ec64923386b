# Power of simulated runs at the typical corner, one report for each activity file
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(FUNC_SDC)

# Parasitics
# The placed database has no extraction, so its wires are estimated from the
# placement. That is only good enough to develop with, and the report says so.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "PARASITICS estimated from placement"
}

# Unconnected inputs, such as scan-in pins before the chains are stitched,
# carry no activity and are left out of the annotation share
set open_inputs 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      incr open_inputs
    }
  }
}

# Every file annotates the same pins of the same netlist, so each one
# replaces the whole activity of the one before
foreach {label saif} $::env(SAIFS) {
  puts "RUN $label"
  read_saif -scope $::env(SCOPE) $saif
  report_activity_annotation
  puts "OPEN_INPUTS $open_inputs"
  report_power
  report_power -format json -digits 6 > $::env(WORK)/$label.power.json
}
