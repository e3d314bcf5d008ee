# Flat timing across the cluster and its tiles

# Read one corner's libraries
# FLAT_CORNER is slow or fast. The tiles and the top are read as their final netlists, so every
# register is timed through the real trees of both levels.
set corner $::env(FLAT_CORNER)
# FLAT_LIBS holds the corner's cell libraries and the SRAM's view, from the same list as the clock
# report (mk/checks.mk), which names the platform's files for the flow; the folder also holds FAKE flop
# views and a second SIMPLE view at FF, which the flow does not read.
if {![info exists ::env(FLAT_LIBS)] || [llength $::env(FLAT_LIBS)] != 16} {
  error "flat_timing: FLAT_LIBS must name 15 cell libraries and the SRAM's view"
}
foreach library $::env(FLAT_LIBS) {
  if {![file exists $library]} {
    error "flat_timing: missing library $library"
  }
  read_liberty $library
}

# Link the hierarchy
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vpe_cluster

# Read each level's parasitics
# The top's file covers its own nets, and each tile instance takes the tile's file under its path.
read_spef $::env(FLAT_TOP_SPEF)
for {set pe 0} {$pe < 8} {incr pe} {
  read_spef -path u_pe$pe $::env(FLAT_TILE_SPEF)
}

# The ports' reference among the top's own registers
# The SDC counts each port budget from the register whose clock arrival is nearest the mean. Through
# the tiles' views, the sign-off helper takes that mean over the top's registers alone, since the tiles
# are macros there; read flat, the tiles' registers would count as well (flat-4 read drain_ready 24.2 ps
# short at SS, its reference a register inside PE 5). This takes the helper's own latencies, keeps the
# registers outside the tiles, and ranks them as the helper does; the SDC calls it where it is defined.
proc ::vpe_port_reference {clock_name} {
  set clock [get_clocks $clock_name]
  set_propagated_clock $clock
  set all [::clock_arrival::latencies]
  if {![dict exists $all $clock_name]} {
    error "flat_timing: $clock_name reaches no register"
  }
  set pins [dict filter [dict get $all $clock_name] script {pin corners} {
    expr {![string match {u_pe[0-7]/*} [sta::get_full_name $pin]]}
  }]
  if {[dict size $pins] == 0} {
    error "flat_timing: $clock_name reaches no register outside the tiles"
  }
  set times [dict create]
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock_name]} continue
    set off 0.0
    dict for {corner time} [dict get $rising $clock_name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {[llength $ranked] == 0} {
    error "flat_timing: $clock_name reaches every register outside the tiles inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
  puts [format "flat_timing: %s ports referenced to %s (%d registers outside the tiles, mean %s, off %.2f ps)" \
    $clock_name $name [dict size $pins] [join [dict values [dict map {corner mean} $means {format %.1f [expr {$mean * 1e12}]}]] /] [expr {$off * 1e12}]]
  return [list -clock $clock_name -reference_pin $pin]
}

# Read the constraints with the tree built
set ::clock_tree_built 1
source constraints/vpe_cluster.sdc
if {[array size ::clock_arrival::chosen] != 0} {
  error "flat_timing: the SDC chose a reference with the sign-off helper's own mean, which counts the tiles' registers"
}
set_propagated_clock [all_clocks]

# Report the worst paths of each kind
set mode $::env(SIGNOFF_MODE)
puts "flat_timing: $mode at the $corner corner"
report_checks -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators -digits 1

# Judge setup and hold at this corner
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "flat_timing: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $setup $setup_total $hold $hold_total]
if {$setup < 0 || $hold < 0} {
  puts "flat_timing: FAIL ($mode, $corner)"
  exit 1
}
puts "flat_timing: PASS ($mode, $corner)"
