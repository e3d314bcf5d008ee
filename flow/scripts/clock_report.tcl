# Clock arrival and skew

proc fail {message} {
  puts "clock_report: $message"
  puts "clock_report: FAIL"
  exit 1
}

# Check the inputs
foreach name {CLOCK_DB CLOCK_SDC CLOCK_RC CLOCK_LIBS CLOCK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(CLOCK_DB) $::env(CLOCK_SDC) $::env(CLOCK_RC) {*}$::env(CLOCK_LIBS)] {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}
set corner $::env(CLOCK_CORNER)
set limit_percent 5.0
if {[info exists ::env(CLOCK_SKEW_LIMIT)] && $::env(CLOCK_SKEW_LIMIT) ne ""} {
  set limit_percent $::env(CLOCK_SKEW_LIMIT)
}
if {![string is double -strict $limit_percent] || $limit_percent <= 0} {
  fail "CLOCK_SKEW_LIMIT '$limit_percent' is not a positive percentage"
}

# Read one corner's libraries and the database
puts "clock_report: corner $corner, [llength $::env(CLOCK_LIBS)] libraries"
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-3} {
  fail "the libraries' time unit is not 1 ps"
}
puts "clock_report: database $::env(CLOCK_DB)"
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set level [$block getName]
if {[file rootname [file tail $::env(CLOCK_SDC)]] ne $level} {
  fail "the constraints $::env(CLOCK_SDC) are not those of $level"
}

# Estimate or read the wires
source $::env(CLOCK_RC)
proc load_parasitics {} {
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} {
      fail "missing input $::env(CLOCK_SPEF)"
    }
    read_spef $::env(CLOCK_SPEF)
    return "SPEF $::env(CLOCK_SPEF)"
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "estimated from global routing"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}
set wires [load_parasitics]
puts "clock_report: wires $wires"

# Read the constraints against the built tree
# The port budgets in the SDC count from the measured clock arrival once the tree is marked built. The
# SDC sets port loads after that measurement, so the wires are loaded again.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
load_parasitics
set_propagated_clock [all_clocks]

# Cells that pass a clock on
# The report follows the clock through buffers and clock gates, whose outputs keep the clock's sense.
# Any other cell that drives a load, an inverter above all, would make the rising arrival at a sink the
# wrong edge, so the walk lists it and the report fails. The tree's dummy loads drive nothing.
proc drives_load {inst} {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set net [$output getNet]
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return 1
      }
    }
  }
  return 0
}

proc clock_cells {source_net registers} {
  set others {}
  set queue [list $source_net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[$master isBlock] || [dict exists $registers [[$iterm getInst] getName]]} {
        continue
      }
      if {[regexp {^(BUF|HB|ICG)} $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[drives_load [$iterm getInst]]} {
        dict incr others $name
      } else {
        dict incr others dummy_load
      }
    }
  }
  return $others
}

# Collect the arrival at each register
# Each register's arrival is that of the clock's rising edge at its clock pin, midway between the early
# and late arrivals that the derates give. Macros are listed apart, because their clock pins end the
# tree but their own insertion delay is inside the macro.
set register_cells {}
foreach cell [all_registers] {
  dict set register_cells [[sta::sta_to_db_inst $cell] getName] 1
}
if {[llength [get_clocks *]] == 0} {
  fail "the constraints define no clock"
}
set failures 0
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "the source [get_full_name $source] of $clock_name is no connected port"
    }
    set others [clock_cells [$bterm getNet] $register_cells]
    if {[dict exists $others dummy_load]} {
      puts "clock_report: $clock_name has [dict get $others dummy_load] dummy loads"
      dict unset others dummy_load
    }
    if {[dict size $others]} {
      fail "$clock_name passes through cells other than buffers and clock gates: $others"
    }
  }
  set pins [all_registers -clock $clock_name -clock_pins]
  set registers {}
  set macros {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
      if {![string is double -strict $time] || abs($time) > 1e9} {
        fail "no arrival of $clock_name at [get_full_name $pin] ('$early', '$late')"
      }
    }
    set arrival [expr {($early + $late) / 2.0}]
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    set entry [list $arrival $early $late [get_full_name $pin]]
    if {$master ne "NULL" && [$master isBlock]} {
      lappend macros $entry
    } else {
      lappend registers $entry
    }
  }
  if {[llength $registers] == 0} {
    puts "clock_report: $clock_name reaches no register"
    incr failures
    continue
  }

  # Summarize the registers
  set sorted [lsort -real -index 0 $registers]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set sum 0.0
  set earliest [lindex $first 1]
  set latest [lindex $last 2]
  foreach entry $registers {
    set sum [expr {$sum + [lindex $entry 0]}]
    set earliest [expr {min($earliest, [lindex $entry 1])}]
    set latest [expr {max($latest, [lindex $entry 2])}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  set limit [expr {$period * $limit_percent / 100.0}]
  puts [format "clock_report: %s %s, period %.1f ps, %d registers" $clock_name $corner $period [llength $registers]]
  puts [format "clock_report: %s %s arrival min %.2f mean %.2f max %.2f ps" \
    $clock_name $corner [lindex $first 0] $mean [lindex $last 0]]
  puts "clock_report: $clock_name $corner earliest [lindex $first 3]"
  puts "clock_report: $clock_name $corner latest [lindex $last 3]"
  puts [format "clock_report: %s %s derated arrival %.2f to %.2f ps" $clock_name $corner $earliest $latest]

  # Summarize the macros
  if {[llength $macros]} {
    set macro_sorted [lsort -real -index 0 $macros]
    puts [format "clock_report: %s %s %d macro clock pins, arrival %.2f to %.2f ps, not judged" \
      $clock_name $corner [llength $macros] [lindex $macro_sorted 0 0] [lindex $macro_sorted end 0]]
  }

  # Judge the spread
  if {$skew <= $limit} {
    puts [format "clock_report: %s %s skew %.2f ps, at most %.2f ps (%.1f%% of the period), met" \
      $clock_name $corner $skew $limit $limit_percent]
  } else {
    puts [format "clock_report: %s %s skew %.2f ps, at most %.2f ps (%.1f%% of the period), missed" \
      $clock_name $corner $skew $limit $limit_percent]
    incr failures
  }
}

if {$failures} {
  puts "clock_report: FAIL"
  exit 1
}
puts "clock_report: PASS"
