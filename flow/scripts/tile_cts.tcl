# Timing repair after the clock tree

# Report the tree and the slack
proc report_tree_timing {label} {
  puts "tile_cts: $label"
  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
  report_clock_latency -scenes slow
  report_clock_latency -scenes fast
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# Count the port budgets from the built tree
# The constraints measure the mean clock arrival at the registers once the tree is marked built, so
# they are read again here, before any repair.
set ::clock_tree_built 1
source $::env(TILE_ROUTE_SDC)
estimate_parasitics -placement
report_tree_timing "after the tree"

# Repair slew and capacitance with margins, then setup, then hold at both corners
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize and connect
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_tree_timing "after repair"
report_design_area
