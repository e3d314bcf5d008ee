# Cluster top constraints

# Pick the mode
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and times func with scan_en free.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
set core_period [dict get {func 1176 shift 10000} $mode]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
set apb_period [dict get {func 5000 shift 10000} $mode]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM by 10%
# Its Liberty is a typical view alone, which stands in at the slow and the fast corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Hold scan_en in sign-off modes
# Sign-off times func with scan_en at 0 and shift with scan_en at 1, as the interface defines them.
# The flow reads no mode and leaves scan_en free, so that repair also sees the hold of the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# Hold the constant bit of the tiles' context indices
# With six contexts a context index never reaches 8, so each tile ties bit 3 of res_src and
# fwd_crd_out_src to 0, and its timing view has no arc to those pins. The chain stages still carry
# the full 4-bit index, so the registers that take these pins are held at the tie's value.
set_case_analysis 0 [get_pins {u_pe*/res_src[3] u_pe*/fwd_crd_out_src[3]}]

# Drive and load the ports
# The specification names no driver or load for the scan ports, so they take those of the data ports.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk pclk rst_n presetn act_valid act_data[*] fill_valid fill_addr[*] fill_data[*] drain_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_en scan_in[*]}]
set_load 5 [get_ports {act_ready fill_ready drain_valid drain_tag[*] drain_data[*] apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# Count port budgets from the mean clock arrival
# The sign-off helper takes the mean over this level's registers and leaves the tiles out as macros.
# Flat timing (flow/scripts/flat_timing.tcl) reads the tiles as netlists, where the helper would count
# their registers too and put the reference about 24 ps away (run flat-4, drain_ready). It defines
# vpe_port_reference, which picks the reference among the top's own registers, so that the ports keep
# the budgets that the top is signed off on; no other session defines it.
source /opt/signoff/sdc.tcl
if {[info commands ::vpe_port_reference] ne ""} {
  set core_outside [::vpe_port_reference clk]
  set apb_outside [::vpe_port_reference pclk]
} else {
  set core_outside [at_mean_arrival clk]
  set apb_outside [at_mean_arrival pclk]
}

# Activation stream, south, on clk
set activation_in [get_ports {act_valid act_data[*]}]
set_input_delay {*}$core_outside -max 470 $activation_in
set_input_delay {*}$core_outside -min 0 $activation_in
set_output_delay {*}$core_outside -max 470 [get_ports act_ready]
set_output_delay {*}$core_outside -min 0 [get_ports act_ready]

# Fill port, west, on clk
set fill_in [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core_outside -max 530 $fill_in
set_input_delay {*}$core_outside -min 0 $fill_in
set_output_delay {*}$core_outside -max 530 [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_ready]

# Drain port, east, on clk
set drain_out [get_ports {drain_valid drain_tag[*] drain_data[*]}]
set_output_delay {*}$core_outside -max 530 $drain_out
set_output_delay {*}$core_outside -min 0 $drain_out
set_input_delay {*}$core_outside -max 530 [get_ports drain_ready]
set_input_delay {*}$core_outside -min 0 [get_ports drain_ready]

# APB, south, on pclk
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 2500 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 2500 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# Scan, south
# The specification sets no budget for scan ports. Shift gives them a quarter of its 10 ns period.
# In func they carry no data that anyone samples, so they get 150 ps, nearly the whole core period.
# PE 7's chain outputs leave from lockup latches at the falling edge and cross the die to the south
# pins, which took 440 ps more than the activation ports' budget would leave (run cluster-place-5);
# with a budget of 0 the worst had 249 ps of slack in func at SS (cluster-signoff-2).
set scan_core_budget [dict get {func 150 shift 2500} $mode]
set scan_apb_budget 2500
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max $scan_core_budget $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max $scan_core_budget $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$apb_outside -max $scan_apb_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max $scan_apb_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# Leave out the setup of scan_en in the flow
# The flow times func with scan_en free, for the hold of the shift paths. scan_en changes only in test,
# where shift runs at 10 ns, and the interface holds it at 0 in func, so a tree to 13,500 scan flops is
# not held to the core period. Sign-off fixes scan_en by case analysis in both modes, so this is the flow's alone.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -setup -from [get_ports scan_en]
}

# Crossings between clk and pclk
# Every crossing goes through a two-flop synchronizer or is held stable until a synchronized
# acknowledge returns, so only its delay is bounded, to one core period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound the crossing from pclk to clk likewise
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold on crossings, since the synchronizer takes either value
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold from pclk to clk for the same reason
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and presetn are asynchronous at the pins and enter through reset synchronizers. Each is
# referred to the clock of its synchronizer with no delay, and the bound below replaces that check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# Bound both reset pins to one core period, as the synchronizer takes either edge
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Drop hold and removal on the reset pins, since the synchronizer takes either value
set_false_path -hold -from [get_ports {rst_n presetn}]
