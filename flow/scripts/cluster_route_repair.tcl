# Cluster repair on the global route
#
# The flow's own repair in the global-route stage is skipped (SKIP_INCREMENTAL_REPAIR = 1) and done here,
# so that the hold repair may use the platform's hold buffers while the slew repair may not:
# 1. slew and capacitance on the main route's guides, at the stage's margins, with the hold buffers barred
#    (a hold buffer is a delay cell, and slew repair that takes one adds setup: with them free for the
#    whole stage, cluster-grt-t2 found 103 setup endpoints after the slew repair, against 8 in cluster-grt-8);
# 2. setup, then hold at the flow's margin (the tree stage's hold uncertainties stand) with HB1xp67 to
#    HB4xp67 free, as in the tree stage. With buffers only, cluster-grt-8's timing repair added 2,833
#    cells for 1,664 hold endpoints, and the incremental route of them stopped on congestion (GRT-0232)
#    after 1 h 35 min, with three channel edges over by one track; with the hold buffers, cluster-grt-t2
#    added 1,251 cells for 1,304;
# 3. slew and capacitance again after the last incremental route, since that route can take a net around
#    congestion after the first repair saw it (cluster-signoff-4 read 101 pins over the 0.32 ns slew limit
#    at SS, the worst 1.712 ns on a net routed 526 um between pins 93 um apart);
# 4. hold buffers by hand at register inputs that the hold repair left under 0 (see below);
# 5. the figures after each step, every register clock pin over 50 ps of slew at any corner (sign-off
#    holds clock pins to 60 ps at TT), and the guides written again.
# Each step's new cells are legalized and their nets routed incrementally. If an incremental route ends
# with overflow (GRT-0232), the database is written as 5_1_grt-overflow.odb for reading and the stage
# fails, so that no detailed route starts on overflow.
# Runs as POST_GLOBAL_ROUTE_TCL, inside a procedure of the flow's script.

proc cluster_route_figures {label} {
  estimate_parasitics -global_routing
  puts "cluster_route_repair: $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  puts [format "cluster_route_repair: %s: %d pins over a slew limit, %d over a capacitance limit (no margin)" \
    $label [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc cluster_clock_pin_slews {limit report} {
  set out [open $report w]
  puts $out "# Register clock pins over $limit ps of slew on global-route wires (written by flow/scripts/cluster_route_repair.tcl)"
  set count 0
  set worst 0.0
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $limit} continue
    puts $out [format "%s %.1f %s" [get_full_name $pin] $slew [get_full_name [get_nets -of_objects $pin]]]
    incr count
  }
  close $out
  puts [format "cluster_route_repair: %d register clock pins over %.0f ps, worst %.1f ps (%s)" $count $limit $worst \
    [file tail $report]]
}

# Legalize the new cells and route their nets; on overflow, keep the database and fail
proc cluster_route_incremental {label} {
  detailed_placement
  set report $::env(REPORTS_DIR)/congestion_post_$label.rpt
  if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt-overflow.odb
    utl::error FLW 925 "cluster_route_repair: the incremental route after $label ended with overflow ($message); database written as 5_1_grt-overflow.odb, edges in [file tail $report]"
  }
  check_placement -verbose
  puts "cluster_route_repair: incremental route after $label done"
}

# The clock leaves' drivers are sized after the tree only (clock_leaf_repair.tcl in cluster_cts.tcl).
# Sized here on the main route's guides as well, the next repair_design stopped on EST-0104
# (inconsistent parasitics state) in cluster-grt-10 and cluster-grt-11, and in trials on the tile's
# global route with the drivers swapped through the database or through replace_cell, and with the
# leaves' incremental route ended before the repair.
set ::cluster_hold_buffers {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_dont_use $::env(DONT_USE_CELLS)
cluster_route_figures "after the main route"

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
cluster_route_incremental repair_design
cluster_route_figures "after slew and capacitance repair"

global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
unset_dont_use $::cluster_hold_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)
cluster_route_incremental repair_timing
cluster_route_figures "after setup and hold repair"

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
cluster_route_incremental second_repair_design

cluster_route_figures "after the second slew and capacitance repair"

# Hold buffers by hand where the hold repair gave up
# The hold repair can leave a few endpoints under the margin (RSZ-0064). On cluster-grt-9's database it
# left two scan inputs of chain stage 6 at -31.3 and -30.1 ps at FF, between clones of the stage's
# forward clock gate 90 ps apart at FF, with over 900 ps of setup slack. Each such register input gets
# hold buffers at its pin, one at a time, until its hold slack is 0 or better; tiles' and SRAMs' pins are
# left to the repair.
proc cluster_hold_leftovers {cell min_setup max_cells} {
  estimate_parasitics -global_routing
  # Collect the endpoints first: a setup query frees the hold paths
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set inserted 0
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match vpe_tile* $master] || [string match fakeram* $master]} continue
    set setup [get_property $pin slack_max]
    if {$setup < $min_setup} {
      puts [format "cluster_route_repair: %s keeps its hold miss, setup slack %.1f ps" $name $setup]
      continue
    }
    set hold [get_property $pin slack_min]
    set count 0
    while {$hold < 0.0 && $count < $max_cells} {
      incr count
      set index [incr ::cluster_hold_leftover_index]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_leftover_$index -net_name hold_leftover_net_$index
      estimate_parasitics -global_routing
      set hold [get_property $pin slack_min]
    }
    incr inserted $count
    puts [format "cluster_route_repair: %s: %d hold buffers, hold slack %.2f ps" $name $count $hold]
  }
  puts "cluster_route_repair: $inserted hold buffers at [llength $endpoints] endpoints under 0"
  return $inserted
}
set ::cluster_hold_leftover_index 0
global_route -start_incremental
unset_dont_use $::cluster_hold_buffers
cluster_hold_leftovers HB4xp67_ASAP7_75t_R 100.0 4
set_dont_use $::env(DONT_USE_CELLS)
cluster_route_incremental hold_leftovers

cluster_route_figures "after the hold buffers by hand"
cluster_clock_pin_slews 50.0 $::env(REPORTS_DIR)/grt_clock_pin_slew.rpt
write_guides $::env(RESULTS_DIR)/route.guide
