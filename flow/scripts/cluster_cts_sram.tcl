# Cluster macro clocks before the tree

# Take the SRAMs' clock pins off the clock net
# The tree builder would put the SRAMs on the macro tree with the tiles and clock them far from their
# address and data registers. Their pins go back on the register tree after it is built.
set ::cluster_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::cluster_sram_clocks [$inst getName]
  $clock_pin disconnect
}
puts "cluster_cts_sram: [llength $::cluster_sram_clocks] SRAM clock pins taken off the clock net"

# Take the tiles' clock pins off the clock net
# The tree builder put the tiles on one tree with the clock gates and padded every register to the
# latest tile pin plus the tile's insertion delay, 497 to 733 ps at the slow corner. The tiles get a
# trunk of their own after the tree, and the two are aligned by delay at their roots.
set ::cluster_tile_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "vpe_tile"} {
    continue
  }
  lappend ::cluster_tile_clocks [$inst getName]
  [$inst findITerm clk] disconnect
}
puts "cluster_cts_sram: [llength $::cluster_tile_clocks] tile clock pins taken off the clock net"

# Clone the clock gates per group of registers
source [file join [file dirname [info script]] clock_gates.tcl]
