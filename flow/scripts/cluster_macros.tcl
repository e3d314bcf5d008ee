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
