# Cluster tile and SRAM placement

# Read the macro outlines
set db [ord::get_db]
set block [ord::get_db_block]
set tile_width [ord::dbu_to_microns [[$db findMaster vpe_tile] getWidth]]
set tile_height [ord::dbu_to_microns [[$db findMaster vpe_tile] getHeight]]
set sram_width [ord::dbu_to_microns [[$db findMaster fakeram_256x128] getWidth]]
set sram_height [ord::dbu_to_microns [[$db findMaster fakeram_256x128] getHeight]]

# Draw channels one snap pitch under the limit, as cluster_die.tcl does
set channel [expr {$::env(CLUSTER_CHANNEL) - 0.192}]

# Find the tiles and SRAMs
# A macro's PE index is the first number in its instance path (u_pe3, u_feeder3/u_sram/u_macro).
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {vpe_tile fakeram_256x128}} continue
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "cluster_macros: no PE index in [$inst getName]"
  }
  if {$master eq "vpe_tile"} {
    dict set tiles $index [$inst getName]
  } else {
    dict set srams $index [$inst getName]
  }
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7} || [lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7}} {
  error "cluster_macros: expected tiles and SRAMs 0 to 7, found [dict keys $tiles] and [dict keys $srams]"
}

# Find the pin layers' track grids
# The tile's side pins and the SRAM's pins sit on M4 tracks and the tile's north pins on M5 tracks, in the
# macro's own frame. A macro
# turned R180 keeps them on the top's tracks only if its far corner lands where the mirrored grid meets
# the top's: its origin must then be 2 x offset - size modulo the pitch (x for M5, y for M4).
set dbu [$block getDbUnitsPerMicron]
proc cluster_track_grid {block layer_name} {
  foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] ne $layer_name} {
      continue
    }
    if {$layer_name eq "M4"} {
      set positions [$grid getGridY]
    } else {
      set positions [$grid getGridX]
    }
    return [list [lindex $positions 0] [expr {[lindex $positions 1] - [lindex $positions 0]}]]
  }
  error "cluster_macros: no track grid on $layer_name"
}
lassign [cluster_track_grid $block M4] m4_offset m4_pitch
lassign [cluster_track_grid $block M5] m5_offset m5_pitch
set tile_width_dbu [[$db findMaster vpe_tile] getWidth]
set tile_height_dbu [[$db findMaster vpe_tile] getHeight]

# Snap a location in um to a residue of the pitch, in database units
proc cluster_snap {value_um residue pitch dbu} {
  set value [expr {round($value_um * $dbu)}]
  set base [expr {$value - (($value - $residue) % $pitch + $pitch) % $pitch}]
  if {$value - $base > $pitch / 2} {
    incr base $pitch
  }
  return [expr {double($base) / $dbu}]
}
set r180_x_residue [expr {((2 * $m5_offset - $tile_width_dbu) % $m5_pitch + $m5_pitch) % $m5_pitch}]
set r180_y_residue [expr {((2 * $m4_offset - $tile_height_dbu) % $m4_pitch + $m4_pitch) % $m4_pitch}]
set sram_r180_y_residue [expr {((2 * $m4_offset - [[$db findMaster fakeram_256x128] getHeight]) % $m4_pitch + $m4_pitch) % $m4_pitch}]
puts "cluster_macros: M4 tracks at $m4_offset + n x $m4_pitch and M5 at $m5_offset + n x $m5_pitch (database units)"

# Rows from the south
set bottom_y $channel
set sram_y [expr {$channel + $tile_height + $channel}]
set top_y [expr {$sram_y + $sram_height + $channel}]

# Place the columns
# Column c holds PE c (R0) at the bottom and PE 7-c (R180) on top, so the chain runs east along the
# bottom row and back west along the top, and every tile's SRAM-side edge faces the SRAM row.
# SRAM c (R0, pins west) sits at the east side of the column and SRAM 7-c (R180, pins east) at the west
# side, so the feeders sit between the pin edges and each SRAM's read data pins face its own tile.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$channel + $column * ($tile_width + $channel)}]
  set upper [expr {7 - $column}]
  puts [format "cluster_macros: column %d at x %.3f, PE %d and PE %d" $column $x $column $upper]
  set x_r0 [cluster_snap $x 0 $m5_pitch $dbu]
  set y_r0 [cluster_snap $bottom_y 0 $m4_pitch $dbu]
  place_macro -macro_name [dict get $tiles $column] -location [list $x_r0 $y_r0] -orientation R0 -exact
  set x_r180 [cluster_snap $x $r180_x_residue $m5_pitch $dbu]
  set y_r180 [cluster_snap $top_y $r180_y_residue $m4_pitch $dbu]
  place_macro -macro_name [dict get $tiles $upper] -location [list $x_r180 $y_r180] -orientation R180 -exact
  set y_sram_r0 [cluster_snap $sram_y 0 $m4_pitch $dbu]
  set y_sram_r180 [cluster_snap $sram_y $sram_r180_y_residue $m4_pitch $dbu]
  place_macro -macro_name [dict get $srams $column] -location [list [expr {$x + $tile_width - $sram_width}] $y_sram_r0] -orientation R0 -exact
  place_macro -macro_name [dict get $srams $upper] -location [list $x $y_sram_r180] -orientation R180 -exact
}

# Keep the channels beside the tiles for routing
# The chain buses run down these channels to the tiles' side pins. A soft blockage keeps global
# placement out of them, while the legalizer may still use them for repair buffers and tie cells.
# The west channel beside PE 0 stays open, because chain stage 0 sits there between the activation
# pins and PE 0's chain inputs. So do the SRAM row, the channels beside it and the south channel.
set blockages 0
foreach low [list $bottom_y $top_y] {
  for {set gap 0} {$gap < 5} {incr gap} {
    if {$gap == 0 && $low == $bottom_y} continue
    set left [expr {$gap * ($tile_width + $channel)}]
    create_blockage -region [list $left $low [expr {$left + $channel}] [expr {$low + $tile_height}]] -soft
    incr blockages
  }
}
puts "cluster_macros: placed 8 tiles and 8 SRAMs, $blockages soft blockages beside the tiles"

# Keep routing off the SRAMs' edges
# The router left an M3 wire 13 nm from an SRAM's obstruction (run cluster-route-1). A ring of
# obstruction just outside each SRAM, on every layer that the SRAM's LEF obstructs, keeps wires a track
# away. On a layer that carries the SRAM's pins, the pin edge stays open.
set ring [expr {round(0.1 * $dbu)}]
set rings 0
foreach index [dict keys $srams] {
  set inst [$block findInst [dict get $srams $index]]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [lsearch -exact $layers $layer] < 0} {
      lappend layers $layer
    }
  }
  foreach layer $layers {
    set open_sides {}
    foreach iterm [$inst getITerms] {
      set on_layer 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach pin_box [$mpin getGeometry] {
          if {[$pin_box getTechLayer] eq $layer} {
            set on_layer 1
          }
        }
      }
      if {!$on_layer} continue
      set pin [$iterm getBBox]
      if {[$pin xMin] - [$box xMin] < $ring} { lappend open_sides west }
      if {[$box xMax] - [$pin xMax] < $ring} { lappend open_sides east }
      if {[$pin yMin] - [$box yMin] < $ring} { lappend open_sides south }
      if {[$box yMax] - [$pin yMax] < $ring} { lappend open_sides north }
    }
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set sides [dict create \
      west [list [expr {$x0 - $ring}] [expr {$y0 - $ring}] $x0 [expr {$y1 + $ring}]] \
      east [list $x1 [expr {$y0 - $ring}] [expr {$x1 + $ring}] [expr {$y1 + $ring}]] \
      south [list $x0 [expr {$y0 - $ring}] $x1 $y0] \
      north [list $x0 $y1 $x1 [expr {$y1 + $ring}]]]
    dict for {side rect} $sides {
      if {$side in $open_sides} continue
      odb::dbObstruction_create $block $layer {*}$rect
      incr rings
    }
  }
}
puts "cluster_macros: $rings routing keep-outs of 0.1 um along the SRAMs' edges"
