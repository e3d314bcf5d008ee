# Core utilization

# Read the database
if {![info exists ::env(UTIL_DB)] || ![file exists $::env(UTIL_DB)]} {
  puts "utilization: no database in UTIL_DB"
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: database $::env(UTIL_DB)"
read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
puts "utilization: level $level"
if {$level ni {vpe_tile vpe_cluster}} {
  puts "utilization: no target known for $level"
  puts "utilization: FAIL"
  exit 1
}

# Sum the instances by class
set cells 0
set cell_area 0.0
set tap_area 0.0
set fill_area 0.0
set macro_area 0.0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set type [$master getType]
  if {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } elseif {[string match CORE* $type]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    dict incr other $type
  }
}
if {[dict size $other]} {
  puts "utilization: instances of unexpected class: $other"
  puts "utilization: FAIL"
  exit 1
}
if {$cells == 0} {
  puts "utilization: no standard cells found"
  puts "utilization: FAIL"
  exit 1
}

# Measure the core
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set free_area [expr {$core_area - $macro_area}]
if {$core_area <= 0} {
  puts "utilization: the database has no core area"
  puts "utilization: FAIL"
  exit 1
}

# Sum the rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
if {$row_area <= 0} {
  puts "utilization: the database has no rows"
  puts "utilization: FAIL"
  exit 1
}

# Print the areas
puts [format "utilization: die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_width $core_height]
puts [format "utilization: standard cells %d, %.1f um2 without taps and fill" $cells $cell_area]
puts [format "utilization: taps %.1f um2, fill and decaps %.1f um2, macros %.1f um2" $tap_area $fill_area $macro_area]
puts [format "utilization: core %.1f um2, %.1f um2 outside macros, rows %.1f um2" $core_area $free_area $row_area]
set utilization [expr {100.0 * $cell_area / $free_area}]
set with_taps [expr {100.0 * ($cell_area + $tap_area) / $free_area}]
set with_fill [expr {100.0 * ($cell_area + $tap_area + $fill_area) / $free_area}]
puts [format "utilization: %.2f%% of cells without taps, %.2f%% with taps, %.2f%% with taps and fill" \
  $utilization $with_taps $with_fill]

# Leave the top unjudged
if {$level eq "vpe_cluster"} {
  puts [format "utilization: %.2f%% of the rows with taps" [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
  puts "utilization: the top has no utilization target, figures reported only"
  puts "utilization: PASS"
  exit 0
}

# Judge the tile's utilization
# The outline is sized for 62% and its height then rounded to the nearest row pair, which can take
# up to one row (0.27 um) off a core of about 115 um and so adds up to 0.15 points. The limit allows
# 0.2 points for that. Taps count as cells here, because they hold core area like any other cell.
set target 62.0
set tolerance 0.2
set failures 0
if {$with_taps <= $target + $tolerance} {
  puts [format "utilization: %.2f%% with taps, target %.1f%%, at most %.1f%%, met" $with_taps $target [expr {$target + $tolerance}]]
} else {
  puts [format "utilization: %.2f%% with taps, target %.1f%%, at most %.1f%%, missed" $with_taps $target [expr {$target + $tolerance}]]
  incr failures
}
if {$with_taps < $target - 1.0} {
  puts [format "utilization: %.2f points under the target, so the outline is larger than it needs to be" \
    [expr {$target - $with_taps}]]
}

# Judge the outline
# The tile is the die, height 1.2 times width. Its width is a whole number of sites and its height is
# rounded to a row pair, so the height may miss 1.2 times the width by up to one row.
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set height_error [expr {$die_height - 1.2 * $die_width}]
if {abs($height_error) <= $row_height + 1e-6} {
  puts [format "utilization: die height %.3f um is 1.2 x width %+.3f um, within one row (%.3f um), met" \
    $die_height $height_error $row_height]
} else {
  puts [format "utilization: die height %.3f um is 1.2 x width %+.3f um, beyond one row (%.3f um), missed" \
    $die_height $height_error $row_height]
  incr failures
}

# Judge the core against the outline
# The core sits inside the die with one margin on all four sides, so it shares the outline's shape.
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set spread [expr {double([tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins]) / $dbu}]
set sites [expr {$core_width / $site_width}]
puts [format "utilization: core margins %s um, core %.3f sites wide, aspect %.4f" \
  [lmap margin $margins {format %.3f [expr {double($margin) / $dbu}]}] $sites [expr {$core_height / $core_width}]]
if {$spread <= $site_width + 1e-6 && abs($sites - round($sites)) < 1e-6} {
  puts "utilization: core centred in the die within one site and a whole number of sites wide, met"
} else {
  puts "utilization: core off centre by more than one site or not a whole number of sites wide, missed"
  incr failures
}

# Judge the rows against the core
# The tile holds no macro, so its rows must fill the core that the utilization is taken over.
set row_gap [expr {$core_area - $row_area}]
if {abs($row_gap) < $site_width * $row_height} {
  puts [format "utilization: rows cover the core (%.1f of %.1f um2), met" $row_area $core_area]
} else {
  puts [format "utilization: rows cover %.1f of the core's %.1f um2, missed" $row_area $core_area]
  incr failures
}

if {$failures} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
