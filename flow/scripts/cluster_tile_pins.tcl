# Cluster edge-tile pin routing check

# Read the globally routed top
# CLUSTER_ODB names the database. Every signal pin of PE 0 and PE 7 must sit on a net that has at least
# one other pin and route guides, because their chain edges face the west channel and the die edge.
read_db $::env(CLUSTER_ODB)
set block [ord::get_db_block]
set failed 0

# Outputs that nothing reads
# PE 0 has no PE upstream, so its forward credits go nowhere, and PE 7 never forwards, so the index of its
# results' destination context is not read. Synthesis removes their loads, and they may stay open.
set unread {u_pe0 {fwd_crd_out_valid fwd_crd_out_src*} u_pe7 {res_ctx*}}

foreach name {u_pe0 u_pe7} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "cluster_tile_pins: FAIL no instance $name"
    exit 1
  }
  set pins 0
  set unread_count 0
  set open {}
  set unrouted {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
      set pin [[$iterm getMTerm] getName]
      set expected 0
      foreach pattern [dict get $unread $name] {
        if {[string match $pattern $pin] && [$iterm isOutputSignal]} {
          set expected 1
        }
      }
      if {$expected} {
        incr unread_count
      } else {
        lappend open $pin
      }
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend unrouted [[$iterm getMTerm] getName]
    }
  }
  puts "cluster_tile_pins: $name has $pins signal pins, $unread_count unread outputs left open, [llength $open] other pins unconnected, [llength $unrouted] without route guides"
  foreach pin [lrange $open 0 9] {
    puts "cluster_tile_pins:   unconnected $name/$pin"
  }
  foreach pin [lrange $unrouted 0 9] {
    puts "cluster_tile_pins:   unrouted $name/$pin"
  }
  if {[llength $open] || [llength $unrouted]} {
    set failed 1
  }
}

if {$failed} {
  puts "cluster_tile_pins: FAIL"
  exit 1
}
puts "cluster_tile_pins: PASS"
