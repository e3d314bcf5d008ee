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

# Count the port budgets from the built tree
set ::clock_tree_built 1
source $::env(CLUSTER_ROUTE_SDC)
estimate_parasitics -placement
cluster_tree_timing "after the tree"

# Repair slew and capacitance with margins, then setup, then hold at both corners
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize and connect
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
cluster_tree_timing "after repair"
report_design_area
