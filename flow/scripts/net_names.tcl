# Net names apart from instance names

# Rename every net whose name is also an instance's name, in a routed database read and written in place
# The top's tree scripts (clock_balance.tcl, cluster_cts.tcl, until they took the suffix _net) and the
# first scan stitch named each new buffer or latch and its output net alike. OpenSTA's SPEF reader then takes a node of such a net
# ("NAME:12") for a pin of the instance NAME, finds none (STA-1652), and leaves the net's loads without
# parasitics: sign-off's parasitics check failed on 939 nets of the routed top (cluster-route-3). A net
# takes the suffix _net, or _net1, _net2 and so on where that name is taken too. Nothing else changes:
# wires, pins and connections stay as they are. A database with nothing to rename is left unwritten.
# NET_NAMES_ODB names the database; NET_NAMES_MAX, if set, fails the run above that many renames.
if {![info exists ::env(NET_NAMES_ODB)] || ![file exists $::env(NET_NAMES_ODB)]} {
  puts "net_names: NET_NAMES_ODB is not set or missing"
  puts "net_names: FAIL"
  exit 1
}
read_db $::env(NET_NAMES_ODB)
set block [ord::get_db_block]
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instances $name]} continue
  set new "${name}_net"
  set suffix 0
  while {[$block findNet $new] ne "NULL" || [dict exists $instances $new]} {
    set new "${name}_net[incr suffix]"
  }
  if {![$net rename $new]} {
    puts "net_names: $name could not take the name $new"
    puts "net_names: FAIL"
    exit 1
  }
  if {$renamed < 5} {
    puts "net_names: $name -> $new"
  }
  incr renamed
}
puts "net_names: $renamed nets renamed apart from their instances"
# Check the result: no net may share its name with an instance
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    puts "net_names: [$net getName] still names an instance"
    puts "net_names: FAIL"
    exit 1
  }
}
if {[info exists ::env(NET_NAMES_MAX)] && $renamed > $::env(NET_NAMES_MAX)} {
  puts "net_names: more than $::env(NET_NAMES_MAX) renames"
  puts "net_names: FAIL"
  exit 1
}
if {$renamed} {
  write_db $::env(NET_NAMES_ODB)
}
puts "net_names: PASS"
