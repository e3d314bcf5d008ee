# Timing ECO on the routed tile
#
# Runs under the flow's environment (make run, FLOW_VARIANT=eco) on the routed tile and writes the eco
# variant's 6_1_fill.odb and 6_1_fill.sdc, from which the flow's own final report and GDS stages go on.
# It mends the last few setup and hold misses that sign-off reads on the routed tile and that the
# flow's estimates did not show (tile-signoff-2: setup -15.45 ps from rst_n, hold -2.66 ps from a credit
# input, 14 endpoints).
#
# It reads the routed database, sign-off's own parasitics of each corner and the SDC as sign-off reads it
# in func mode (port drivers, scan_en held at 0), so that its slack is sign-off's. Then:
# A. Threshold swaps in place, which add, move and reroute nothing: the capturing register of each
#    setup endpoint under the margin takes its SLVT twin; cells on setup paths under the margin take a
#    faster twin where hold keeps its margin; cells on hold paths under the margin take a slower twin
#    where setup keeps its margin. Then the driver of each net with a pin over its slew limit takes a
#    faster twin where hold keeps its margin.
# B. Only with ECO_REROUTE=1, and only if an endpoint still misses: setup and hold repair with new
#    cells, legalized with every other cell locked, and the touched nets and their neighbours' rerouted.
#    The detailed router's pin access alone takes 40 CPU minutes on this tile, and its first trial on
#    tile-route-3 stopped on a pin without access point (DRT-1231), so B is not the default.
# With nothing under the margins, the routed database is written unchanged.
# Shift mode is not repaired here: its period is 10 ns, and its hold paths are the scan paths, which
# the flow repairs with scan_en free.

source $::env(SCRIPTS_DIR)/util.tcl

proc eco_log {message} {
  puts "tile_eco: $message"
}

proc eco_fail {message} {
  eco_log $message
  eco_log FAIL
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Check the inputs
foreach name {ECO_IN_DB ECO_SDC ECO_SPEF_SLOW ECO_SPEF_FAST ECO_SPEF_TYPICAL SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES
  RESULTS_DIR REPORTS_DIR FILL_CELLS} {
  if {[env_or $name ""] eq ""} {
    eco_fail "$name is not set"
  }
}
foreach file [list $::env(ECO_IN_DB) $::env(ECO_SDC) $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST) $::env(ECO_SPEF_TYPICAL) \
  {*}$::env(SLOW_LIB_FILES) {*}$::env(FAST_LIB_FILES) {*}$::env(TYPICAL_LIB_FILES)] {
  if {![file exists $file]} {
    eco_fail "missing input $file"
  }
}
if {[file normalize [file dirname $::env(ECO_IN_DB)]] eq [file normalize $::env(RESULTS_DIR)]} {
  eco_fail "the result would overwrite the routed database in $::env(RESULTS_DIR)"
}

# Margins
# Setup keeps 5 ps and hold 5 ps over sign-off's reading at both corners. The timer reads sign-off's
# parasitics for every net that the ECO leaves alone and the global route's estimate for the nets it
# changes, so the margins cover that estimate; hold keeps the flow's own 5 ps for the 4 to 6 ps that a
# block's hold reads worse in flat timing with the top than alone.
set setup_margin [env_or ECO_SETUP_MARGIN 5.0]
set hold_margin [env_or ECO_HOLD_MARGIN 5.0]
set max_cells [env_or ECO_MAX_CELLS 200]
eco_log "margins: setup $setup_margin ps, hold $hold_margin ps; at most $max_cells cells changed"

# Read the libraries by corner
# The kit's fast and slow RVT libraries group the arcs of the XOR, XNOR and half-adder cells
# differently, which the timer reports in every session of the flow too, so those warnings are silenced.
suppress_message STA 1111
suppress_message STA 1212
# Sign-off times SS, TT and FF, and the typical corner's hold can be the worst (tile-signoff-2: -1.98 ps).
set corners {slow fast typical}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Read the routed tile
eco_log "database $::env(ECO_IN_DB)"
read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]
if {[env_or LAYER_PARASITICS_FILE ""] ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[env_or PRE_GLOBAL_ROUTE_TCL ""] ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
if {[env_or DONT_USE_CELLS ""] ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Parasitics
# Sign-off's SPEF serves every net. In part B the global route is opened and its estimate loaded first,
# so that the resizer estimates the nets it changes from the global route, and the SPEF is read over it.
proc load_signoff_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
  }
}

# Read the constraints as sign-off does in func mode
# The SDC measures the mean clock arrival over the wires read before it, and sets port loads after
# that, so the wires are read both before and after it.
load_signoff_parasitics
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
load_signoff_parasitics
eco_log "parasitics: [join [lmap corner $corners {format "%s at %s" $::env(ECO_SPEF_[string toupper $corner]) $corner}] {, }]"

# Measure
# Worst slack and failing endpoints at each corner, from the paths themselves.
proc path_slacks {delay corner args} {
  lmap path_end [find_timing_paths -path_delay $delay -scene $corner -endpoint_path_count 1 {*}$args] {
    get_property $path_end slack
  }
}

proc figures {label} {
  set found [dict create]
  foreach corner $::corners {
    foreach {delay name margin} [list max setup $::setup_margin min hold $::hold_margin] {
      set worst [path_slacks $delay $corner -group_path_count 1]
      set wns [expr {[llength $worst] ? [tcl::mathfunc::min {*}$worst] : 1e9}]
      set under [llength [path_slacks $delay $corner -slack_max $margin -group_path_count 100000]]
      set failing [llength [path_slacks $delay $corner -slack_max 0 -group_path_count 100000]]
      dict set found ${name}_$corner $wns
      dict set found ${name}_under_$corner $under
      eco_log [format "%s %s %s: worst %.2f ps, %d endpoints below 0, %d below the %.1f ps margin" \
        $label $corner $name $wns $failing $under $margin]
    }
  }
  return $found
}

proc under_margins {found} {
  set total 0
  foreach corner $::corners {
    incr total [dict get $found setup_under_$corner]
    incr total [dict get $found hold_under_$corner]
  }
  return $total
}

set before [figures before]

# Pins over their slew limit at any corner, as {name slew} in ps
# The detailed route can take a net around congestion after the flow's last slew repair saw it
# (cluster-signoff-5: 2 pins of one net in chain stage 3 at 0.3699 ns against 0.32 ns at SS).
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc slew_pins {} {
  set limit [sta::max_slew_check_limit]
  set found {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin is_hierarchical]} continue
    set slew [pin_slew $pin]
    if {$slew > $limit} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return $found
}
set slew_before [slew_pins]
eco_log [format "before: %d pins over the slew limit of %.1f ps (the timer counts %d violations)" \
  [llength $slew_before] [sta::max_slew_check_limit] [sta::max_slew_violation_count]]
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_before_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_before_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 3 -format full_clock_expanded \
  >> $::env(REPORTS_DIR)/eco_before_hold.rpt

proc write_result {} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(ECO_IN_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
  eco_log "written $::env(RESULTS_DIR)/6_1_fill.odb"
}
if {[env_or ECO_IN_SDC ""] eq "" || ![file exists $::env(ECO_IN_SDC)]} {
  eco_fail "ECO_IN_SDC, the routed database's SDC, is not set or missing"
}

if {[under_margins $before] == 0 && [llength $slew_before] == 0} {
  eco_log "no endpoint below the margins: the routed database is written unchanged"
  write_result
  eco_log PASS
  exit 0
}

# A. Threshold swaps in place
# A twin has the same size and pin shapes, so a swap moves nothing and every wire still lands on its pin.
source [file join [file dirname [info script]] pin_shapes.tcl]

# The flow's own list of cells that repair may not use
proc dont_use {name} {
  foreach pattern [env_or DONT_USE_CELLS ""] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The twin one threshold faster (R to L to SL) or slower, or "" where there is none that fits
set twins [dict create]
proc vt_twin {master direction {allow_dont_use 0}} {
  set key [list [$master getName] $direction $allow_dont_use]
  if {[dict exists $::twins $key]} {
    return [dict get $::twins $key]
  }
  set twin ""
  if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} {
    set next [dict get [expr {$direction eq "faster" ? {R L L SL SL {}} : {SL L L R R {}}}] $flavour]
    if {$next ne ""} {
      set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
      set lib_cells [get_lib_cells -quiet */${base}_ASAP7_75t_$next]
      if {$candidate ne "NULL" && [llength $lib_cells]
        && [$candidate getWidth] == [$master getWidth] && [$candidate getHeight] == [$master getHeight]
        && [pin_shapes $candidate] eq [pin_shapes $master]
        && ($allow_dont_use || ![dont_use [$candidate getName]])} {
        set twin $candidate
      }
    }
  }
  dict set ::twins $key $twin
  return $twin
}

proc swap_to {db_inst master} {
  if {![$db_inst swapMaster $master]} {
    eco_fail "[$db_inst getName] did not take [$master getName]"
  }
}

# Worst slack of a kind over a cell's signal pins, at every corner loaded
proc cell_slack {inst property} {
  set worst 1e9
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_pwr_gnd]} continue
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      set worst [expr {min($worst, $value)}]
    }
  }
  return $worst
}

proc endpoint_slack {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

proc sequential {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_property $inst ref_name]]
}

# The combinational cells of a path's data part, from its end back to its start
proc data_cells {path_end} {
  set cells {}
  set points [get_property $path_end points]
  foreach point [lrange $points 1 end] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $inst] != 1 || [sequential $inst]} continue
    set name [get_full_name $inst]
    if {[lsearch -exact [lmap cell $cells {get_full_name $cell}] $name] < 0} {
      lappend cells $inst
    }
  }
  return [lreverse $cells]
}

proc paths_under {delay margin} {
  return [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 10000 -endpoint_path_count 1]
}

# A1. Capturing registers take their SLVT twin
# The flow keeps SDF* out of the cells that repair may use, since only the scan swap places scan flops,
# so repair never changes a capturing register. At SS an SDFHx1 needs about 38 ps of setup at RVT,
# 27 ps at LVT and 22 ps at SLVT, which is most of what the reset input's paths miss (tile-signoff-2).
# The twin that is kept is the fastest whose hold at the register's pins keeps its margin, or stays no
# worse than before where it was under the margin already.
# A path end is stale once a swap has changed the timing, so each list is read in full before any swap.
set swaps [dict create registers 0 setup 0 hold 0]
set registers {}
foreach path_end [paths_under max $setup_margin] {
  lappend registers [list [get_cells -of_objects [get_property $path_end endpoint]] [get_property $path_end slack]]
}
foreach entry $registers {
  lassign $entry inst slack
  if {![string match SDF* [get_property $inst ref_name]]} continue
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set candidates {}
  for {set twin [vt_twin $master faster 1]} {$twin ne ""} {set twin [vt_twin $twin faster 1]} {
    set candidates [linsert $candidates 0 $twin]
  }
  set hold_before [cell_slack $inst slack_min]
  foreach twin $candidates {
    swap_to $db_inst $twin
    if {[cell_slack $inst slack_min] >= min($hold_margin, $hold_before) - 0.001} {
      dict incr swaps registers
      eco_log [format "register %s: %s -> %s (setup %.2f ps)" [$db_inst getName] [$master getName] [$twin getName] $slack]
      break
    }
    swap_to $db_inst $master
  }
}

# A2 and A3. Cells on the paths under a margin
# A swap stays only if it raises the endpoint's slack and leaves the other check's worst slack at the
# cell's pins at its margin, or no worse than before where it was under the margin already.
# Arguments: check (setup or hold), its margin, the other check's margin.
proc swap_paths {check margin other_margin} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set direction [expr {$check eq "setup" ? "faster" : "slower"}]
  set other [expr {$check eq "setup" ? "slack_min" : "slack_max"}]
  set paths {}
  foreach path_end [paths_under $delay $margin] {
    lappend paths [list [get_property $path_end endpoint] [data_cells $path_end]]
  }
  foreach entry $paths {
    lassign $entry endpoint cells
    set slack [endpoint_slack $endpoint $delay]
    foreach inst $cells {
      if {$slack >= $margin} break
      set db_inst [sta::sta_to_db_inst $inst]
      while {$slack < $margin} {
        set master [$db_inst getMaster]
        set twin [vt_twin $master $direction]
        if {$twin eq ""} break
        set other_before [cell_slack $inst $other]
        swap_to $db_inst $twin
        set new_slack [endpoint_slack $endpoint $delay]
        set other_after [cell_slack $inst $other]
        if {$new_slack <= $slack + 0.01 || $other_after < min($other_margin, $other_before) - 0.001} {
          swap_to $db_inst $master
          break
        }
        dict incr ::swaps $check
        eco_log [format "%s %s: %s -> %s, endpoint %s %.2f -> %.2f ps" $check [$db_inst getName] \
          [$master getName] [$twin getName] [get_full_name $endpoint] $slack $new_slack]
        set slack $new_slack
      }
    }
  }
}
swap_paths setup $setup_margin $hold_margin
swap_paths hold $hold_margin $setup_margin

# A4. Slew: the driver of a net with a pin over its limit takes a faster twin
# A twin stays only if the pin's slew falls and hold at the driver's pins keeps its margin, or stays no
# worse than before where it was under the margin already. A net driven by a port or a macro is left.
dict set swaps slew 0
foreach entry [slew_pins] {
  lassign $entry name slew
  set pin [get_pins $name]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    eco_log [format "slew %s: %.1f ps, driven by a port or a macro, left as it is" $name $slew]
    continue
  }
  set inst [get_cells -quiet [$driver getName]]
  if {[llength $inst] != 1 || [sta::sta_to_db_inst $inst] ne $driver} {
    eco_fail "no timing instance for [$driver getName]"
  }
  while {$slew > [sta::max_slew_check_limit]} {
    set master [$driver getMaster]
    set twin [vt_twin $master faster]
    if {$twin eq ""} break
    set hold_before [cell_slack $inst slack_min]
    swap_to $driver $twin
    set new_slew [pin_slew $pin]
    if {$new_slew >= $slew - 0.01 || [cell_slack $inst slack_min] < min($hold_margin, $hold_before) - 0.001} {
      swap_to $driver $master
      break
    }
    dict incr swaps slew
    eco_log [format "slew %s: %s -> %s, %s %.1f -> %.1f ps" [$driver getName] [$master getName] [$twin getName] $name $slew $new_slew]
    set slew $new_slew
  }
}
eco_log "threshold swaps: [dict get $swaps registers] capturing registers, [dict get $swaps setup] cells for setup, [dict get $swaps hold] for hold, [dict get $swaps slew] for slew"
eco_log [format "after the threshold swaps: %d pins over the slew limit" [llength [slew_pins]]]
set after_swaps [figures "after the threshold swaps"]

proc failing {found} {
  foreach corner $::corners {
    if {[dict get $found setup_$corner] < 0 || [dict get $found hold_$corner] < 0} {
      return 1
    }
  }
  return 0
}
if {![failing $after_swaps] || ![env_or ECO_REROUTE 0]} {
  if {[failing $after_swaps]} {
    eco_log "endpoints still miss after the swaps; new cells and a reroute are left out (ECO_REROUTE=0)"
  }
  write_result
  eco_log PASS
  exit 0
}

# B. Repair with new cells and a reroute of what they touch
# Remember every cell's master and place, and every net's pins
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# Repair
remove_fillers
set states_before [cell_states $block]
set pins_before [net_pins $block]
global_route -start_incremental
estimate_parasitics -global_routing
load_signoff_parasitics
figures "with the global route opened"

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize new and resized cells, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $states_before $name] && [dict get $states_before $name] eq \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# List what changed
set states_after [cell_states $block]
set changed [dict create]
set report [open $::env(REPORTS_DIR)/eco_changed.rpt w]
dict for {name state} $states_after {
  if {![dict exists $states_before $name]} {
    dict set changed $name new
    puts $report "$name [lindex $state 0] new"
  } elseif {[dict get $states_before $name] ne $state} {
    lassign [dict get $states_before $name] master0 place0
    lassign $state master1 place1
    dict set changed $name changed
    puts $report "$name $master0 -> $master1, [join $place0 {,}] -> [join $place1 {,}]"
  }
}
set removed 0
dict for {name state} $states_before {
  if {![dict exists $states_after $name]} {
    puts $report "$name [lindex $state 0] removed"
    incr removed
  }
}
close $report
eco_log "[dict size $changed] cells new or changed, $removed removed (eco_changed.rpt)"
if {[dict size $changed] + $removed > $max_cells} {
  eco_fail "repair changed [expr {[dict size $changed] + $removed}] cells, more than $max_cells: not an ECO"
}

# Reroute the nets whose pins changed or moved
set pins_after [net_pins $block]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$touched} {
    incr rerouted
  }
}
eco_log "$rerouted nets of changed cells to reroute"

# The nets of each changed cell's neighbours in its row go too
# A new cell abutting a routed one can leave that cell's pin without an access point for the detailed
# router, which then stops (DRT-1231, seen on a scan-enable pin beside a new hold buffer in the first
# trial of this script). Rerouting the neighbours' nets as well lets the router choose their access
# afresh. Neighbours are the cells in the same row within ECO_NEIGHBOUR_UM of a changed cell.
set neighbour_gap [ord::microns_to_dbu [env_or ECO_NEIGHBOUR_UM 0.5]]
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
}
set neighbours [dict create]
dict for {name kind} $changed {
  set box [[$block findInst $name] getBBox]
  foreach y [dict keys $rows] {
    if {$y >= [$box yMax] || $y < [$box yMin] - [ord::microns_to_dbu 1.0]} continue
    foreach entry [dict get $rows $y] {
      lassign $entry x0 x1 y1 inst
      if {$y1 <= [$box yMin] || $x1 < [$box xMin] - $neighbour_gap || $x0 > [$box xMax] + $neighbour_gap} continue
      if {![dict exists $changed [$inst getName]]} {
        dict set neighbours [$inst getName] $inst
      }
    }
  }
}
set neighbour_nets 0
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr neighbour_nets
    }
  }
}
eco_log "[dict size $neighbours] neighbouring cells, whose $neighbour_nets further nets are rerouted too"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
if {[env_or OR_SEED ""] ne ""} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  eco_fail "unrouted nets after the ECO's detailed route"
}
set markers 0
if {[file exists $::env(REPORTS_DIR)/eco_route_drc.rpt]} {
  set channel [open $::env(REPORTS_DIR)/eco_route_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
eco_log "$markers router markers after the ECO's detailed route"
if {$markers > 0} {
  eco_fail "the ECO's detailed route left $markers markers"
}

# Fillers and supplies
filler_placement $::env(FILL_CELLS)
if {[env_or POST_RESIZE_TCL ""] ne ""} {
  source $::env(POST_RESIZE_TCL)
}
check_placement -verbose

# Measure again on the estimate of the changed nets
estimate_parasitics -global_routing
load_signoff_parasitics
figures "after (changed nets estimated)"
write_result
eco_log PASS
