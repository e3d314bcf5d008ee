# PE tile constraints

# Pick the mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and times func with scan_en free.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
set period [dict get {func 1176 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable by mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Hold scan_en at 0 in func and at 1 in shift, as the interface defines the modes. The flow reads no
  # mode and leaves scan_en free, so that repair also sees the hold of the shift paths.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# Port slew and load
set_input_transition 25 [all_inputs]
set_load 5 [all_outputs]

# Port drivers in sign-off
# The flow's copy of this file, which the timing views are written from, has no driving cell, because a
# view would count the clock port's driver into every arc. Sign-off times each port behind a BUFx2.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets
# A path between the tile and the top is split into 250 ps of launch (clock to pin), the top's share and a
# capture budget (pin to D), with 35 ps of uncertainty (Sonorant-VPE specification, Timing budgets).
# The chain, operand and credit inputs come from registers of the chain stages, feeders and drain merge,
# so they get 300 ps of capture and the top keeps 591 ps; configuration and reset keep 150 ps. Every input arrives at least 20 ps after the mean
# clock arrival, and every output is held at least 20 ps after it, so that each level is hold-safe on its
# own. All budgets count from the mean clock arrival of the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_wide [expr {$period - 35 - 300}]
set input_max [expr {$period - 35 - 150}]
set output_max [expr {$period - 35 - 250}]
set input_min 20
set output_min -20

# Chain side, west
set chain_in [get_ports {act_in_valid act_in_data[*] fwd_in_valid fwd_in_ctx[*] fwd_in_src[*] fwd_in_data[*]}]
set_input_delay {*}$outside -max $input_wide $chain_in
set_input_delay {*}$outside -min $input_min $chain_in
set chain_out [get_ports {act_in_ready fwd_crd_out_valid fwd_crd_out_src[*]}]
set_output_delay {*}$outside -max $output_max $chain_out
set_output_delay {*}$outside -min $output_min $chain_out

# Operand side, north
set operand_in [get_ports {rd_req_ready rd_rsp_valid rd_rsp_data[*]}]
set_input_delay {*}$outside -max $input_wide $operand_in
set_input_delay {*}$outside -min $input_min $operand_in
set operand_out [get_ports {rd_req_valid rd_req_addr[*]}]
set_output_delay {*}$outside -max $output_max $operand_out
set_output_delay {*}$outside -min $output_min $operand_out

# Result side, north
set result_in [get_ports {fwd_crd_in_valid fwd_crd_in_src[*] drn_crd_in}]
set_input_delay {*}$outside -max $input_wide $result_in
set_input_delay {*}$outside -min $input_min $result_in
set result_out [get_ports {res_valid res_drain res_ctx[*] res_src[*] res_data[*]}]
set_output_delay {*}$outside -max $output_max $result_out
set_output_delay {*}$outside -min $output_min $result_out

# Configuration, north
set config_in [get_ports {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $input_max $config_in
set_input_delay {*}$outside -min $input_min $config_in
set_output_delay {*}$outside -max $output_max [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {cfg_rdata[*]}]

# Reset, north
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# Scan enable, north
# scan_en switches only in test, between shift cycles of 10 ns, and sign-off holds it constant in both
# modes. The flow gives its tree to every SE pin the whole core period, which is far inside a shift cycle.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan chains, west in and east out
# The lockup latch ahead of scan_out opens at the falling edge, so the tile's 250 ps count from half a period.
set_input_delay {*}$outside -max $input_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$period / 2 - 35 - 250}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
