# Layout picture, box dump

# Read the database
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set mode kind
if {[info exists ::env(PICTURE_MODE)]} {
  set mode $::env(PICTURE_MODE)
}
if {$mode ni {kind unit}} {
  error "layout_picture: PICTURE_MODE must be kind or unit, not $mode"
}
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "design [$block getName]"
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Sort the cells by kind
if {$mode eq "kind"} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      set kind flop
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set kind buffer
    } elseif {[regexp {^(ICG|DLL)} $master]} {
      set kind gate
    } elseif {[regexp {^TAP} $master]} {
      set kind tap
    } else {
      set kind logic
    }
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Label the cells by unit
# A hierarchical name gives its first part. Yosys names the cells that abc makes
# _N_ and keeps no hierarchy in them, so those are labelled further down. Buffers
# that repair adds inside a module are counted with the flow's cells, as at the top.
if {$mode eq "unit"} {
  set anonymous {}
  set named 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      puts $out "macro [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      continue
    }
    if {[regexp {^TAP} [$master getName]]} {
      puts $out "tap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      continue
    }
    set id [$inst getId]
    set last [lindex [split $name /] end]
    if {[regexp {^(place|wire|load_slew|split|rebuffer|clone|hold|input|output|clkbuf|clkload|max_length|fanout)[0-9_]+$} $last]} {
      set label($id) flow
    } elseif {[regexp {^([^/]+)/} $name -> first]} {
      set label($id) $first
      incr named
    } elseif {[regexp {^_[0-9_]+$} $name]} {
      lappend anonymous $inst
    } elseif {[regexp {^([^.]+)\.} $name -> first]} {
      set label($id) $first
      incr named
    } elseif {[string first {$} $name] >= 0} {
      set label($id) top
      incr named
    } else {
      set label($id) flow
    }
  }
  puts "layout_picture: $named cells named by unit, [llength $anonymous] unnamed, [expr {[array size label] - $named}] added by the flow"

  # Collect the neighbours of each unnamed cell
  # Nets with more than 16 pins (clocks, resets, scan enable, wide selects) are
  # left out, because they would join every unit to every other.
  foreach inst $anonymous {
    set id [$inst getId]
    set neighbours($id) {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set iterms [$net getITerms]
      if {[llength $iterms] > 16} {
        continue
      }
      foreach other $iterms {
        set other_id [[$other getInst] getId]
        if {$other_id != $id} {
          lappend neighbours($id) $other_id
        }
      }
    }
  }

  # Give each unnamed cell the unit that most of its neighbours carry
  # Labels given in one pass are only read in the next, so every cell takes the
  # unit of its nearest named cells and not of whichever the database lists first.
  set pending $anonymous
  for {set pass 1} {$pass <= 40 && [llength $pending] > 0} {incr pass} {
    set left {}
    array unset given
    foreach inst $pending {
      set id [$inst getId]
      array unset votes
      foreach other_id $neighbours($id) {
        if {[info exists label($other_id)] && $label($other_id) ne "flow"} {
          incr votes($label($other_id))
        }
      }
      set best ""
      set best_count 0
      foreach unit [lsort [array names votes]] {
        if {$votes($unit) > $best_count} {
          set best $unit
          set best_count $votes($unit)
        }
      }
      if {$best eq ""} {
        lappend left $inst
      } else {
        set given($id) $best
      }
    }
    array set label [array get given]
    if {[llength $left] == [llength $pending]} {
      break
    }
    set pending $left
  }
  puts "layout_picture: [expr {[llength $anonymous] - [llength $pending]}] unnamed cells labelled by connection, [llength $pending] left unlabelled"

  # Write the labelled cells
  foreach inst $pending {
    set label([$inst getId]) unlabelled
  }
  foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![info exists label($id)]} {
      continue
    }
    set box [$inst getBBox]
    puts $out "cell $label($id) [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Add the pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
puts "layout_picture: boxes in $::env(PICTURE_BOXES)"
