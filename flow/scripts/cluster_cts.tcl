# Cluster timing repair after the tree

# Report the tree and the slack
proc cluster_tree_timing {label} {
  puts "cluster_cts: $label"
  report_clock_latency -scenes slow
  report_clock_latency -scenes fast
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# Tell a net of the free clk tree from a gated or pclk one
proc cluster_gated_clock {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] ne "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

# Hang each SRAM on the nearest leaf of the free register tree
# The bank registers beside the SRAM's pins share that leaf or a neighbouring one, so the macro and its
# registers see nearly the same clock. The feeders' data registers sit behind clock gates, whose leaves
# the SRAM must not take, since it latches its inputs on every edge.
set block [ord::get_db_block]
set free_leaves {}
set seen {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {![cluster_gated_clock $net]} {
    lappend free_leaves $net
  }
}
puts "cluster_cts: [llength $free_leaves] leaves of the free register tree among [dict size $seen] register clock nets"
if {[llength $free_leaves] == 0} {
  utl::error FLW 921 "cluster_cts: no leaf of the free register tree found"
}
foreach name $::cluster_sram_clocks {
  set clock_pin [[$block findInst $name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $free_leaves {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $clock_pin connect $best
  puts [format "cluster_cts: %s clocked from %s, %.1f um from its nearest register" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Build the tiles' trunk
# A buffer at each split of the tiles' clock pins, placed at the centroid of the pins below it, gives
# every tile the same path length from the port. Long wires get repeaters.
# The first split is between the two rows of tiles, and every later one lies within a row, where its
# buffers stand in the channel between the tiles' clock pins and the SRAM row, half of CLUSTER_CHANNEL
# from the pins (the channel's middle). No leg of the trunk then crosses an SRAM. In cluster-route-3
# the legs ran along the middle of the SRAM row, where M6 is the only free horizontal layer over the
# SRAMs; one leg found no track over SRAM 2 and was routed 224 um for 104 um between its pins, and
# sign-off's extraction put PEs 2 and 5 about 50 ps and PEs 3 and 4 about 20 ps later at FF than the
# flow's estimate, which the alignment and the hold repair below had used (602 hold misses at the tiles'
# inputs in cluster-signoff-3). In cluster-route-4 the router still took every row leg but one 25 to
# 114 um around the full channels, and the tiles arrived 15 to 57 ps late at FF (DR-24, open).
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + [ord::microns_to_dbu 2.0]}]

# Put a buffer between a net and some of its loads
proc cluster_buffer {master net iterms name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc cluster_trunk {net sinks label} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set one_row [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < [ord::microns_to_dbu 1.0]}]
  if {$one_row} {
    set y [expr {$y < $::trunk_middle_y ? $y + $::trunk_offset : $y - $::trunk_offset}]
  }
  set output [cluster_buffer $::trunk_master $net [lmap sink $sinks {lindex $sink 2}] "clk_tile_trunk_$label" $x $y]
  if {$count == 1} {
    return
  }
  set axis [expr {$one_row ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {$count / 2}]
  cluster_trunk $output [lrange $sorted 0 [expr {$half - 1}]] "${label}0"
  cluster_trunk $output [lrange $sorted $half end] "${label}1"
}

set ::trunk_master $trunk_master
set ::trunk_offset [ord::microns_to_dbu [expr {0.5 * $::env(CLUSTER_CHANNEL)}]]
set die [$block getDieArea]
set ::trunk_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set tile_sinks {}
foreach name $::cluster_tile_clocks {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  lappend tile_sinks [list $x $y $iterm]
}
set trunk_root [cluster_buffer $trunk_master $port_net {} clk_tile_trunk_root $port_x $port_y]
cluster_trunk $trunk_root $tile_sinks t
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
detailed_placement
puts "cluster_cts: trunk of [llength $tile_sinks] tile clock pins built"

# Balance the leaves
# The tree builder leaves the clock gates' inputs 424 to 632 ps apart at the slow corner (cluster-cts-6),
# which sets the top's skew, so every early group of registers is padded to the late ones. It runs after
# the SRAMs are hung and the clock nets repaired, since each of those moved some groups by 30 to 90 ps.
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement

# Read the clock arrivals
# Each arrival is the late one at the slow corner. A tile's registers see its pin's arrival plus the
# slow view's latest clock tree path.
proc cluster_library_insertion {path} {
  set text [read [open $path]]
  if {![regexp {timing_type : max_clock_tree_path;.*?values\("([0-9.]+)"} $text -> value]} {
    utl::error FLW 922 "cluster_cts: no max_clock_tree_path in $path"
  }
  return $value
}
proc cluster_arrivals {} {
  set block [ord::get_db_block]
  set register_sum 0.0
  set registers 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [string match "*pclk*" [$net getName]]} continue
    set register_sum [expr {$register_sum + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
    incr registers
  }
  set tile_sum 0.0
  foreach name $::cluster_tile_clocks {
    set tile_sum [expr {$tile_sum + [get_property [get_pins "$name/clk"] arrival_max_rise]}]
  }
  return [list [expr {$register_sum / $registers}] [expr {$tile_sum / [llength $::cluster_tile_clocks]}]]
}
set tile_insertion [cluster_library_insertion $::env(TILE_SLOW_LIB)]
set_propagated_clock [all_clocks]

# Larger drivers on slow clock leaves, before the arrivals are read
# No later stage repairs a clock leaf's slew (see clock_leaf_repair.tcl).
source [file join [file dirname [info script]] clock_leaf_repair.tcl]
clock_leaf_repair $::env(CLOCK_LEAF_SLEW) -placement "the tree"
estimate_parasitics -placement
lassign [cluster_arrivals] register_arrival tile_arrival
puts [format "cluster_cts: top registers at %.1f ps, tile pins at %.1f ps plus %.1f ps inside the tile" \
  $register_arrival $tile_arrival $tile_insertion]

# Align the tiles' registers with the top's
# A delay buffer goes in at the root of whichever tree is early, until the two differ by less than half
# of the last buffer's delay.
set register_root $port_net
set tile_root [[$block findInst clk_tile_trunk_root] findITerm A]
set buffer_delay 15.0
set delays 0
set gap [expr {$tile_arrival + $tile_insertion - $register_arrival}]
while {abs($gap) > $buffer_delay / 2 && $delays < 24} {
  set y [expr {$port_y + [ord::microns_to_dbu [expr {1.0 + $delays}]]}]
  if {$gap > 0} {
    set loads [lmap iterm [$register_root getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clk_tile_trunk_root"} continue
      set iterm
    }]
    set register_root [cluster_buffer $delay_master $register_root $loads "clk_align_$delays" $port_x $y]
  } else {
    set net [$tile_root getNet]
    cluster_buffer $delay_master $net [list $tile_root] "clk_align_$delays" $port_x $y
  }
  estimate_parasitics -placement
  lassign [cluster_arrivals] register_arrival tile_arrival
  set new_gap [expr {$tile_arrival + $tile_insertion - $register_arrival}]
  set buffer_delay [expr {max(5.0, abs($new_gap - $gap))}]
  puts [format "cluster_cts: delay buffer %d at the %s root, gap %.1f ps" $delays [expr {$gap > 0 ? "register" : "tile"}] $new_gap]
  set gap $new_gap
  incr delays
}
detailed_placement
puts [format "cluster_cts: %d delay buffers, top registers at %.1f ps, tile registers at %.1f ps" \
  $delays $register_arrival [expr {$tile_arrival + $tile_insertion}]]

# Stop here to judge the tree alone
if {[info exists ::env(CLUSTER_CTS_TREE_ONLY)] && $::env(CLUSTER_CTS_TREE_ONLY) eq "1"} {
  global_connect
  return
}

# Count the port budgets from the built tree
set ::clock_tree_built 1
source $::env(CLUSTER_ROUTE_SDC)
estimate_parasitics -placement
cluster_tree_timing "after the tree"

# Hold margins where the flow's estimate reads later than sign-off
# Each is the 99th percentile, rounded up to 5 ps, of the flow's placement estimate of hold slack less
# sign-off's on the same routed top (cluster-signoff-3, func mode, with the tiles' trunk as then built;
# runs/cluster_route.rst): at the SRAMs' inputs at FF 25 ps; at the registers that capture the SRAMs'
# read data at SS 40 ps. The tiles' inputs at FF took 20 ps from the same comparison, trunk detour
# aside, and the top built with it (cluster-route-4) still missed by 15.58 ps there at sign-off
# (cluster-signoff-4), because the router took every row leg of the tiles' trunk but one around the
# channels' congestion, so that the tiles are clocked 15 to 57 ps later than the estimate; flat timing
# of that top read those inputs 7.1 ps worse again (flat-2). Their margin is 45 ps: the 20 ps, the
# 15.58 ps and the 7.1 ps, rounded up to 5 ps. Each is the
# clock's hold uncertainty of the SDC plus that margin, set on the capturing clock pins. The global
# route's repair reads them too, from the SDC that this stage writes; sign-off and the ECO read the
# project's SDC, which has none of them. The tiles' inputs have more than 790 ps of setup slack at SS,
# the SRAMs' read paths more than 830 ps and their inputs more than 570 ps, so the buffers cost no setup.
# The clock's own hold uncertainty is read from the SDC's text, since the timer does not report it.
set sdc_file [open $::env(CLUSTER_ROUTE_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[get_clocks clk\]} $sdc_text -> clock_hold_uncertainty]} {
  utl::error FLW 924 "cluster_cts: no hold uncertainty of clk in $::env(CLUSTER_ROUTE_SDC)"
}
proc cluster_hold_margin {pins margin label} {
  if {[llength $pins] == 0} {
    utl::error FLW 923 "cluster_cts: no pins for the $label hold margin"
  }
  set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $margin}] $pins
  puts [format "cluster_cts: hold margin of %.0f ps over the clock's %.1f ps at %d %s" $margin $::clock_hold_uncertainty [llength $pins] $label]
}
set ::clock_hold_uncertainty $clock_hold_uncertainty
cluster_hold_margin [get_pins [lmap name $::cluster_tile_clocks {format "%s/clk" $name}]] 45 "tile clock pins"
cluster_hold_margin [get_pins [lmap name $::cluster_sram_clocks {format "%s/clk" $name}]] 25 "SRAM clock pins"
cluster_hold_margin [get_pins -quiet -hierarchical {u_feeder*/response_data*/CLK}] 40 "clock pins of the SRAM read data registers"
# Feeder 1's fill registers: cluster-signoff-5 read hold at FF -16.92 ps on 12 of them (from fill
# distribution stage 1, both ends behind clock gates), where the global route's estimate after its
# repair at the 5 ps margin had none under 0, so the estimate read them at least 21.9 ps later than
# sign-off. 30 ps is that, rounded up to 5 ps, with 5 ps more for the estimate's own slack above the
# margin, which that run did not print. The other feeders' fill registers missed nothing there.
cluster_hold_margin [get_pins -quiet -hierarchical {u_feeder1/fill_held_*/CLK}] 30 "clock pins of feeder 1's fill registers"

# Repair slew and capacitance with margins, then setup, then hold at both corners
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -repair_tns 100 -verbose

# A buffer beside a tile's output where a setup path from it keeps under 30 ps, then setup repair again
# The stage's reading of scan_out[2] and sign-off's differed by 19 ps on the same top (-20.81 ps after
# cluster-cts-10's repair, -1.9 ps in cluster-signoff-4), so 30 ps covers that with 10 ps to spare. On
# cluster-cts-t3's tree the buffer took scan_out[2] from +4.90 to +10.77 ps, and scan_out[1]'s was taken
# out again (13.55 to 12.40 ps).
source [file join [file dirname [info script]] tile_output_isolation.tcl]
if {[isolate_tile_outputs slow 30.0 BUFx6f_ASAP7_75t_L placement cluster_cts] > 0} {
  repair_timing -setup -repair_tns 100 -verbose
}
# The platform's don't-use list bars every *xp* cell, the hold buffers HB1xp67 to HB4xp67 among them; they
# are freed for this repair only. With the 45 ps margin at the tiles' inputs and buffers alone, the repair
# inserted 10,948 buffers and stopped at the resizer's buffer limit (RSZ-0060, run cluster-cts-t2); with
# the hold buffers and the resizer's buffer limit raised from its default to 40% of the cells it closed
# every endpoint with 5,091 HB4xp67 (cluster-cts-t3).
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
set_dont_use $::env(DONT_USE_CELLS)

# Legalize and connect
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
cluster_tree_timing "after repair"
report_design_area
