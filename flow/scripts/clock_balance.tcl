# Clock leaf balancing

# Find the point at which a register's clock can be delayed alone
# Walking up from the register, the first clock gate's input pin is that point for a gated register,
# since every register below one gate clone arrives within a few ps of the others (cluster-cts-6:
# 76 to 107 ps below the gate, at most 10 ps apart under one gate). A free register's point is its own
# clock pin. Returns the pin, or an empty string for a register on the tiles' trunk.
proc balance_point {register} {
  set pin [$register findITerm CLK]
  set net [$pin getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $pin
    }
    if {[string match clk_tile_trunk* [$driver getName]]} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver findITerm CLK]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return $pin
    }
    set net [$input getNet]
  }
  return $pin
}

# Collect the groups and their registers' late arrivals
# A group is the set of balance points on one net, and the registers behind them. Registers of the
# pclk tree are left out.
proc balance_groups {} {
  set block [ord::get_db_block]
  set ::balance_loads [dict create]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [string match "*pclk*" [$clock getName]]} continue
    set point [balance_point $inst]
    if {$point eq ""} continue
    set net [[$point getNet] getName]
    set key "[[$point getInst] getName]/[[$point getMTerm] getName]"
    dict set ::balance_loads $net $key $point
    dict lappend groups $net [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  }
  return $groups
}

proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Put a chain of delay buffers between a net and its group's balance points
# The last buffer drives the points as the net's driver did, and the others are small ones.
proc balance_pad {net_name count round} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set points [dict values [dict get $::balance_loads $net_name]]
  set x 0
  set y 0
  foreach point $points {
    lassign [[$point getInst] getLocation] point_x point_y
    incr x $point_x
    incr y $point_y
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  for {set index 0} {$index < $count} {incr index} {
    set master [[ord::get_db] findMaster [expr {$index == $count - 1 ? $::balance_last_master : $::balance_master}]]
    set name "clk_balance_${round}_${::balance_count}"
    incr ::balance_count
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach point $points {
    $point disconnect
    $point connect $net
  }
  return [$net getName]
}

# Pad every early group up to the target
# The target is the 99th percentile of the registers' arrivals, so that a handful of late registers
# does not set the insertion of all. The first round fills 70% of each gap at an assumed 24 ps a
# buffer (25 to 28 ps measured in cluster-cts-7 and cluster-cts-8), and each later round pads the rest by whole buffers of
# the delay measured in the round before, where at least three quarters of one is missing. The rounds
# stop when every group is within the tolerance or no gap is worth a buffer.
set ::balance_master BUFx2_ASAP7_75t_R
set ::balance_last_master BUFx4_ASAP7_75t_L
set balance_tolerance 8.0
set ::balance_count 0
set buffer_delay 24.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set groups [balance_groups]
  set arrivals [lsort -real [concat {*}[dict values $groups]]]
  if {$round == 0} {
    set target [lindex $arrivals [expr {int(0.99 * ([llength $arrivals] - 1))}]]
  }
  set means [dict map {net values} $groups {balance_mean $values}]
  set low [tcl::mathfunc::min {*}[dict values $means]]
  puts [format "clock_balance: round %d, %d groups of %d registers, group means %.1f to %.1f ps, target %.1f ps" \
    $round [dict size $groups] [llength $arrivals] $low [tcl::mathfunc::max {*}[dict values $means]] $target]
  set padded 0
  set added 0
  set moved [dict create]
  dict for {net mean} $means {
    if {$round == 0} {
      set count [expr {int(floor(0.7 * ($target - $mean) / $buffer_delay))}]
    } else {
      set count [expr {int(floor(($target - $mean) / $buffer_delay + 0.25))}]
    }
    if {$target - $mean <= $balance_tolerance || $count < 1} continue
    dict set moved $net [list [balance_pad $net $count $round] $count]
    incr padded
    incr added $count
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
  set after [dict map {net values} [balance_groups] {balance_mean $values}]
  set gained {}
  dict for {net entry} $moved {
    lassign $entry new_net count
    if {[dict exists $after $new_net]} {
      lappend gained [expr {([dict get $after $new_net] - [dict get $means $net]) / $count}]
    }
  }
  set buffer_delay [expr {max(8.0, [balance_mean $gained])}]
  puts [format "clock_balance: round %d padded %d groups with %d buffers, %.1f ps a buffer" $round $padded $added $buffer_delay]
}
set means [dict map {net values} [balance_groups] {balance_mean $values}]
puts [format "clock_balance: %d buffers, group means %.1f to %.1f ps" $::balance_count \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
