# Scan flops swapped in place
# Each DFFHQN becomes the SDFH of the same drive and Vt under the same name.
# Both have only the inverting output, so the function holds while scan_en
# is low. SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::report "Scan flops: $swapped flops swapped for their scan twins"

# scan_en tree
# One net to every SE pin would carry tens of thousands of pins, which the
# placer's timing and the repair handle very slowly. The pins are split by
# unit, in name order, into groups under a two-level buffer tree. Placement
# then puts each buffer beside its group and repair sizes the tree.
set group_size 32
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Each pin comes as a pair of its unit and itself, and so does each new
# buffer input that the groups return
proc split_net {source pins level size master} {
  set block [ord::get_db_block]
  set groups {}
  foreach {unit pin} $pins {
    dict lappend groups $unit $pin
  }
  set inputs {}
  set count 0
  dict for {unit members} $groups {
    set members [lsort -command compare_pins $members]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set net [odb::dbNet_create $block scan_en_${level}_$count]
      set driver [odb::dbInst_create $block $master scan_en_${level}_buffer_$count]
      [$driver findITerm Y] connect $net
      foreach pin [lrange $members $first [expr {$first + $size - 1}]] {
        $pin disconnect
        $pin connect $net
      }
      [$driver findITerm A] connect $source
      lappend inputs $unit [$driver findITerm A]
      incr count
    }
  }
  return $inputs
}

proc compare_pins {a b} {
  string compare [[$a getInst] getName] [[$b getInst] getName]
}

set enable_pins {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    set path [string map {\\ ""} [[$iterm getInst] getName]]
    if {![regexp {^((?:g_\w+\[\d+\]\.)?u_\w+)} $path -> unit]} {
      set unit top
    }
    lappend enable_pins $unit $iterm
  }
}
set leaf_inputs [split_net $scan_enable $enable_pins leaf $group_size $buffer]
set trunk_inputs [split_net $scan_enable $leaf_inputs trunk $group_size $buffer]
utl::report "scan_en tree: [expr {[llength $enable_pins] / 2}] pins under [expr {[llength $leaf_inputs] / 2}] leaf and [expr {[llength $trunk_inputs] / 2}] trunk buffers"
