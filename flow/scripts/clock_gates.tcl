# Clock gates before the tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set gate_master [$db findMaster $::env(CLOCK_GATE_MASTER)]
set group_size $::env(CLOCK_GATE_GROUP)

# Split sinks into groups of about group_size
# Each cut runs across the wider side of the sinks' box, and the two halves get whole groups in
# proportion, so a queue entry's 128 flops become four groups of 32 along its lanes.
proc split_sinks {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  set low_groups [expr {$groups / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $low_groups / $groups))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low_groups] \
    [split_sinks [lrange $sorted $cut end] [expr {$groups - $low_groups}]]]
}

# Place a gate at its sinks' centroid
proc place_at_centroid {inst sinks} {
  set count [llength $sinks]
  set x [expr {([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]]) / $count}]
  set y [expr {([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]) / $count}]
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Collect the RTL's gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Clone each gate per group of sinks
# A gate's registers can spread across the block (a tile's queue entry across its sixteen lanes), and
# one gate then needs a subtree of its own across the block, to which the free registers are padded.
# A clone beside each group keeps the gated branch local.
set clones 0
foreach gate $gates {
  set gate_name [$gate getName]
  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  $gate swapMaster $gate_master
  set groups [expr {max(1, int(round(double([llength $sinks]) / $group_size)))}]
  set parts [split_sinks $sinks $groups]
  place_at_centroid $gate [lindex $parts 0]
  for {set index 1} {$index < [llength $parts]} {incr index} {
    set part [lindex $parts $index]
    set clone [odb::dbInst_create $block $gate_master "${gate_name}_clone$index"]
    [$clone findITerm CLK] connect $clock_net
    [$clone findITerm ENA] connect $enable_net
    [$clone findITerm SE] connect $test_net
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $part {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_at_centroid $clone $part
    incr clones
  }
}
puts "clock_gates: [llength $gates] gates now $::env(CLOCK_GATE_MASTER), $clones clones added"

# Connect supplies and legalize
global_connect
detailed_placement
check_placement -verbose
