# Clock leaf repair: larger drivers on clock nets whose register clock pins are slow
#
# No stage of the flow repaired the slew of a clock leaf after the tree: repair_design leaves clock
# nets alone, and the tree builder sizes its leaf buffers for its own delay targets. The global route's
# hook of cluster-grt-9 listed 80 register clock pins over 50 ps on its guides (worst 86.9 ps), and
# sign-off read 32 pins over the 60 ps limit at TT on the same top (cluster-signoff-5, worst 79.2 ps on
# a leaf of the drain merge's PE 1 buffer). Here the driver of every clock net with a register clock pin
# over the limit takes the next larger size of its kind (buffers BUFx4, x8, x12, x16f, x24; clock gates
# ICGx2, x3, x4, x5), at the same threshold, until no pin is over or no size is left. The limit is read
# at the flow's slow corner, whose slews are above the typical corner's that sign-off judges.
# The new masters are wider, so the cells are legalized afterwards; the stage's hold repair comes after
# this, on the resized tree.
# Used by flow/scripts/cluster_cts.tcl (after the balance, on placement wires) and by
# flow/scripts/cluster_route_repair.tcl (on the main route's guides).

# The next larger master of a clock driver, or "" where there is none
proc clock_leaf_next {name} {
  if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    foreach size {4 8 12 16f 24} {
      if {[string trimright $size f] > $drive} {
        return BUFx${size}_ASAP7_75t_$flavour
      }
    }
    return ""
  }
  if {[regexp {^ICGx([0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    foreach size {2 3 4 5} {
      if {$size > $drive} {
        return ICGx${size}_ASAP7_75t_$flavour
      }
    }
  }
  return ""
}

# Arguments: limit in ps, the estimate_parasitics option (-placement or -global_routing), a label for
# the log, the most rounds, and whether to legalize here. Inside an incremental global route the caller
# legalizes before the route ends: a legalization there, followed by the next repair's estimate, stopped
# cluster-grt-10 on EST-0104 (inconsistent parasitics state). Returns the number of drivers resized.
proc clock_leaf_repair {limit estimate label {max_rounds 4} {legalize 1}} {
  set db [ord::get_db]
  set resized 0
  for {set round 1} {$round <= $max_rounds + 1} {incr round} {
    estimate_parasitics $estimate
    set drivers [dict create]
    set over 0
    set worst 0.0
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $limit} continue
      incr over
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
    puts [format "clock_leaf_repair: %s, round %d: %d register clock pins over %.0f ps on %d drivers, worst %.1f ps" \
      $label $round $over $limit [dict size $drivers] $worst]
    if {$over == 0 || $round > $max_rounds} break
    set changed 0
    set largest {}
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      set next [clock_leaf_next $master]
      set next_master [expr {$next eq "" ? "NULL" : [$db findMaster $next]}]
      if {$next_master eq "NULL" || [llength [get_lib_cells -quiet */$next]] == 0} {
        lappend largest "$name ($master)"
        continue
      }
      if {![$inst swapMaster $next_master]} {
        utl::error FLW 926 "clock_leaf_repair: $name did not take $next"
      }
      incr changed
    }
    incr resized $changed
    puts "clock_leaf_repair: $label, round $round: $changed drivers resized, [llength $largest] without a larger size"
    foreach entry $largest {
      puts "clock_leaf_repair: no larger size for $entry"
    }
    if {$changed == 0} break
  }
  if {$legalize} {
    detailed_placement
  }
  return $resized
}
