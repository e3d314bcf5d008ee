# Cluster lockup latch net names

# Rename each lockup latch's output net apart from the latch
# The top of run cluster-route-1 was stitched while the script named each latch and its output net alike,
# which Verilog netlists cannot hold. CLUSTER_ODB is read and written in place. A top stitched since then
# has nothing to rename.
read_db $::env(CLUSTER_ODB)
set block [ord::get_db_block]
set renamed 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [$block findNet "scan_lockup_$chain"]
  if {$net ne "NULL"} {
    $net rename "scan_lockup_${chain}_q"
    incr renamed
  }
}
puts "cluster_lockup_nets: $renamed nets renamed"
if {$renamed} {
  write_db $::env(CLUSTER_ODB)
}
