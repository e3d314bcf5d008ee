# Cluster bump feed points for sign-off

# Find the M9 straps of each rail
# CLUSTER_ODB names the database and CLUSTER_BUMPS_OUT the TOML lines written. Each rail's bumps lie on a 50 um grid, VSS's offset by half a pitch in
# both directions. A bump is taken as a pad 16 um square, which touches every strap of its rail under it,
# so it feeds points every 4 um along each such strap. One point a bump would put the whole current
# through one spot of the thin M9.
read_db $::env(CLUSTER_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pitch 50.0
set half_pad 8.0

set out [open $::env(CLUSTER_BUMPS_OUT) w]
puts $out "# Bump feed points, written by flow/scripts/cluster_bumps.tcl from the die of [format %.3f $die_width] x [format %.3f $die_height] um"
foreach rail {VDD VSS} offset {25.0 50.0} {
  set centres {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
      }
    }
  }
  if {[llength $centres] == 0} {
    utl::error FLW 931 "cluster_bumps: no M9 straps on $rail"
  }

  # Put points on the rail's straps under each pad
  set points {}
  set bumps 0
  # A bump's pad lies wholly on the die, so the grid stops a half pad short of each edge.
  for {set x $offset} {$x + $half_pad <= $die_width} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y + $half_pad <= $die_height} {set y [expr {$y + $pitch}]} {
      set under 0
      foreach centre $centres {
        if {abs($centre - $x) > $half_pad} continue
        incr under
        foreach step {-8.0 -4.0 0.0 4.0 8.0} {
          set point_y [expr {$y + $step}]
          if {$point_y > 0 && $point_y < $die_height} {
            lappend points [format {["M9", %.3f, %.1f]} $centre $point_y]
          }
        }
      }
      if {$under == 0} {
        utl::error FLW 932 "cluster_bumps: no $rail strap under the bump at $x $y"
      }
      incr bumps
    }
  }
  puts $out "# $rail: $bumps bumps, [llength $points] points"
  puts $out "sources.$rail = \["
  puts $out "  [join $points ",\n  "]"
  puts $out "\]"
  puts "cluster_bumps: $rail, $bumps bumps, [llength $points] points"
}
close $out
