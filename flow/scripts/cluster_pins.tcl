# Cluster pin placement

# List the bits of a bus, lowest first
proc cluster_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Place pins in a row along a die edge
# Each pin sits on a track of its layer (pitch 0.048 um on M4 and M5), step tracks after the last.
proc cluster_pin_row {names edge layer start step} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pitch 0.048
  set offset 0.012
  set track [expr {int(ceil(($start - $offset) / $pitch))}]
  foreach name $names {
    if {[$block findBTerm $name] == "NULL"} {
      error "cluster_pins: no port $name"
    }
    set along [expr {$offset + $track * $pitch}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer -location [list 0.15 $along] -pin_size {0.3 0.024} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer -location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.15}] $along] -pin_size {0.3 0.024} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer $layer -location [list $along 0.15] -pin_size {0.024 0.3} -force_to_die_boundary
      }
    }
    incr track $step
  }
  return [expr {$offset + ($track - $step) * $pitch}]
}

# Find the SRAM row and the columns of the bottom tile row
set block [ord::get_db_block]
set row_low 1e9
set row_high 0
set tile_left {}
set tile_right {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set row_low [expr {min($row_low, [ord::dbu_to_microns [$box yMin]])}]
    set row_high [expr {max($row_high, [ord::dbu_to_microns [$box yMax]])}]
  }
  if {[[$inst getMaster] getName] eq "vpe_tile" && [$inst getOrient] eq "R0"} {
    lappend tile_left [ord::dbu_to_microns [$box xMin]]
    lappend tile_right [ord::dbu_to_microns [$box xMax]]
  }
}
set tile_left [lsort -real $tile_left]
set tile_right [lsort -real $tile_right]

# Fill on the west edge, level with the SRAM row
# The fill bus runs east along the SRAM row, so its port enters the die at that height.
set fill [concat fill_valid fill_ready [cluster_bits fill_addr 11] [cluster_bits fill_data 128]]
set fill_span [expr {([llength $fill] - 1) * 12 * 0.048}]
set fill_start [expr {($row_low + $row_high - $fill_span) / 2}]
set last [cluster_pin_row $fill west M4 $fill_start 12]
puts [format "cluster_pins: fill, %d pins on the west edge from y %.3f to %.3f" [llength $fill] $fill_start $last]

# Drain on the east edge, level with the SRAM row
set drain [concat drain_valid drain_ready [cluster_bits drain_tag 7] [cluster_bits drain_data 128]]
set drain_span [expr {([llength $drain] - 1) * 12 * 0.048}]
set drain_start [expr {($row_low + $row_high - $drain_span) / 2}]
set last [cluster_pin_row $drain east M4 $drain_start 12]
puts [format "cluster_pins: drain, %d pins on the east edge from y %.3f to %.3f" [llength $drain] $drain_start $last]

# Scan and activation at the foot of the west channel
# Chain stage 0 and PE 0's chain inputs sit in the west channel, and PE 7's scan outputs come down it.
# With the activation pins under PE 0 (cluster-grt-3), the global router took the bus straight up over
# the tile on M7 and overflowed there, so both groups now start at the die's corner and the activation
# pins take every M5 track.
set scan [concat scan_en [cluster_bits scan_in 9] [cluster_bits scan_out 9]]
set last [cluster_pin_row $scan south M5 0.6 2]
puts [format "cluster_pins: scan, %d pins on the south edge from x 0.6 to %.3f" [llength $scan] $last]
set activation [concat act_valid act_ready [cluster_bits act_data 128]]
set start [expr {$last + 0.2}]
set last [cluster_pin_row $activation south M5 $start 1]
if {$last > [lindex $tile_left 0]} {
  error "cluster_pins: activation pins end at x $last, past the west channel"
}
puts [format "cluster_pins: activation, %d pins on the south edge from x %.3f to %.3f" [llength $activation] $start $last]

# Clocks and resets at the mouth of the middle channel
# The clock roots start at the centre of the die, a channel away from both tile rows' middle tiles.
set middle [expr {[lindex $tile_right 1] + 1.0}]
set last [cluster_pin_row {clk rst_n pclk presetn} south M5 $middle 40]
puts [format "cluster_pins: clocks and resets on the south edge from x %.3f to %.3f" $middle $last]

# APB east of the middle channel
set apb [concat apb_psel apb_penable apb_pwrite [cluster_bits apb_paddr 16] [cluster_bits apb_pwdata 32] [cluster_bits apb_prdata 32] apb_pready apb_pslverr]
set start [expr {[lindex $tile_left 2] + 1.0}]
set last [cluster_pin_row $apb south M5 $start 8]
puts [format "cluster_pins: APB, %d pins on the south edge from x %.3f to %.3f" [llength $apb] $start $last]

# Check that every port is placed
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[llength [$term getBPins]] == 0 || [$term getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "cluster_pins: [llength $unplaced] ports left unplaced: [lrange $unplaced 0 9]"
}
puts "cluster_pins: all [llength [$block getBTerms]] ports placed"
