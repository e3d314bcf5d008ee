# Clock leaf split: a second driver for a slow clock leaf that has no larger size left
#
# Not yet called by the flow. In cluster-grt-10 the main route's guides left 23 register clock pins over
# 45 ps on nine leaves whose drivers were BUFx24 already (four leaves of the free register tree that
# also clock an SRAM, three of the drain merge's PE 4 buffer and two of fill distribution stage 3): a
# larger driver no longer helps where the leaf's wire is long. Here such a leaf's sinks are split in two
# along the longer side of their bounding box, at the median; a copy of the driver, on the same input
# net, is placed at the centroid of the half farther from the driver and takes that half on a net of
# its own. Both halves then see the same input arrival and about half the wire and load.
# Meant for the tree stage, before the arrivals are read and the hold repair runs, as clock_leaf_repair.

# Split one leaf; returns the new driver's name, or "" when the net has fewer than two sinks
proc clock_leaf_split_net {driver index} {
  set block [ord::get_db_block]
  set output ""
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER" \
      && [[$iterm getNet] getSigType] ne "GROUND"} {
      lappend input $iterm
    }
  }
  if {$output eq "" || [llength $input] != 1} {
    utl::error FLW 927 "clock_leaf_split: [$driver getName] is not a buffer with one input"
  }
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  if {[llength $sinks] < 2} {
    return ""
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  # The half farther from the driver moves
  set box [$driver getBBox]
  set driver_at [expr {$axis == 0 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  set low_mean [expr {[tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]] / [llength $low]}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]] / [llength $high]}]
  set moving [expr {abs($low_mean - $driver_at) > abs($high_mean - $driver_at) ? $low : $high}]
  set name "[$driver getName]_split$index"
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm [[[lindex $input 0] getMTerm] getName]] connect [[lindex $input 0] getNet]
  [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
  foreach sink $moving {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  set x [expr {[tcl::mathop::+ {*}[lmap sink $moving {lindex $sink 0}]] / [llength $moving]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $moving {lindex $sink 1}]] / [llength $moving]}]
  $copy setLocation [expr {int($x)}] [expr {int($y)}]
  $copy setPlacementStatus PLACED
  return $name
}

# Split every leaf whose driver has no larger size and that still has a register clock pin over the
# limit. Arguments: limit in ps, the estimate_parasitics option, a label for the log. Returns the number
# of leaves split. The caller legalizes.
proc clock_leaf_split {limit estimate label} {
  estimate_parasitics $estimate
  set drivers [dict create]
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[clock_leaf_next [[$inst getMaster] getName]] eq "" && [string match BUF* [[$inst getMaster] getName]]} {
          dict set drivers [$inst getName] $inst
        }
      }
    }
  }
  set split 0
  dict for {name inst} $drivers {
    set copy [clock_leaf_split_net $inst [incr ::clock_leaf_split_index]]
    if {$copy ne ""} {
      incr split
      puts "clock_leaf_split: $label: $name split, new driver $copy"
    }
  }
  puts "clock_leaf_split: $label: $split leaves split"
  return $split
}
set ::clock_leaf_split_index 0
