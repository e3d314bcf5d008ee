# Tile outline from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Sum the synthesized cells
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set cells [llength [$block getInsts]]
puts [format "tile_outline: %d cells, %d scan flops, %.1f um2" $cells $flops $cell_area]

# Add lockup latches and port buffers
set chains [llength [get_ports {scan_out[*]}]]
set buffered [expr {[llength [get_ports *]] - 1}]
set latch_area [master_area [$db findMaster DLLx1_ASAP7_75t_R]]
set buffer_area [master_area [$db findMaster BUFx2_ASAP7_75t_R]]
set cell_area [expr {$cell_area + $chains * $latch_area + $buffered * $buffer_area}]
puts [format "tile_outline: %.1f um2 with %d lockup latches and %d port buffers" $cell_area $chains $buffered]

# Take the routed cell area and size the core
# Once a routed tile exists, its cell area with taps replaces the growth estimate.
if {[info exists ::env(TILE_ROUTED_AREA)] && $::env(TILE_ROUTED_AREA) ne ""} {
  set routed_area $::env(TILE_ROUTED_AREA)
  puts [format "tile_outline: %.1f um2 routed, measured" $routed_area]
} else {
  set routed_area [expr {$cell_area * $::env(TILE_AREA_GROWTH)}]
  puts [format "tile_outline: %.1f um2 routed at growth %s" $routed_area $::env(TILE_AREA_GROWTH)]
}
set core_area [expr {$routed_area * 100.0 / $::env(TILE_UTILIZATION)}]
puts [format "tile_outline: core %.1f um2 at %s%%" $core_area $::env(TILE_UTILIZATION)]

# Solve the die for height = aspect x width around the margin
# The core (W - 2m) x (aW - 2m) must hold core_area, which is a quadratic in W.
set aspect $::env(TILE_ASPECT)
set margin $::env(TILE_MARGIN)
set b [expr {2.0 * $margin * (1 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set width [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Snap to the grid
# The width is the nearest multiple of 0.432 um, which holds whole sites (0.054) and M5 tracks (0.048);
# the height is a whole number of row pairs (0.54 um).
set width_nm [expr {int(round($width * 1000 / 432.0)) * 432}]
set height_nm [expr {int(round($aspect * $width_nm / 540.0)) * 540}]
set margin_nm [expr {int(round($margin * 1000))}]
set die [format "0 0 %.3f %.3f" [expr {$width_nm / 1000.0}] [expr {$height_nm / 1000.0}]]
set core [format "%.3f %.3f %.3f %.3f" [expr {$margin_nm / 1000.0}] [expr {$margin_nm / 1000.0}] \
  [expr {($width_nm - $margin_nm) / 1000.0}] [expr {($height_nm - $margin_nm) / 1000.0}]]
puts "tile_outline: die $die, core $core"
puts [format "tile_outline: aspect %.4f, core %.1f um2" [expr {double($height_nm) / $width_nm}] \
  [expr {($width_nm - 2 * $margin_nm) * ($height_nm - 2 * $margin_nm) / 1.0e6}]]

# Hand the outline to the flow's initialize_floorplan
set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core
