# Tile clock gates before the tree

# Swap the clock gates to SLVT x2
# The gates start every gated branch, and the tree balances the free registers to the slowest branch. With
# ICGx1 at RVT the tree read 270 to 376 ps of insertion at the slow corner, and the 5% derates on that
# latency left the input ports no room to meet both setup and hold (run tile-cts-3).
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "tile_clock_gates: $swapped clock gates now ICGx2_ASAP7_75t_SL"

# Legalize the wider gates
detailed_placement
check_placement -verbose
