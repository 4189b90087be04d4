# viterbo_rx constraints, modes func and shift

# Sign-off names the mode in SIGNOFF_MODE. Without it the flow runs the
# functional clocks with scan_en and test_mode free, so that repair sees the
# functional and the shift paths at once.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "viterbo_rx.sdc: unknown mode $mode"
}

# Clocks
set core_period 7.5
set apb_period 20.0
if {$mode eq "shift"} {
  set core_period 40.0
  set apb_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
  # functional mode: scan shift and the reset bypass are off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$mode eq "shift"} {
  # shift mode: the reset synchronizers are bypassed, and scan_en is timed
  # as an input on the south edge
  set_case_analysis 1 [get_ports test_mode]
}

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
# Each budget counts from the mean clock arrival at the registers, which is
# the ideal clock edge until the tree is built.
# The port-budget procedures ship with the sign-off command, one folder
# above the folder of its program.
set sign_off_command [auto_execok signoff]
if {$sign_off_command eq ""} {
  error "viterbo_rx.sdc: the signoff command is not on PATH"
}
set sign_off_program [file dirname [file normalize [file join $sign_off_command ___]]]
source [file join [file dirname [file dirname $sign_off_program]] sdc.tcl]
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# West edge, AFE
set afe_inputs [get_ports {afe_sample[*]}]
set afe_outputs [get_ports {afe_tx_symbol[*] afe_phase[*]}]
set_input_delay {*}$core_outside -max 3.0 $afe_inputs
set_input_delay {*}$core_outside -min 0.0 $afe_inputs
set_output_delay {*}$core_outside -max 3.0 $afe_outputs
set_output_delay {*}$core_outside -min 0.0 $afe_outputs

# East edge, PCS
set pcs_inputs [get_ports {pcs_tx_symbol[*]}]
set pcs_outputs [get_ports {pcs_rx_decision[*] pcs_rx_valid pcs_pair_status[*]}]
set_input_delay {*}$core_outside -max 3.4 $pcs_inputs
set_input_delay {*}$core_outside -min 0.0 $pcs_inputs
set_output_delay {*}$core_outside -max 3.4 $pcs_outputs
set_output_delay {*}$core_outside -min 0.0 $pcs_outputs

# South edge, APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# South edge, scan
# Chains 0 to 18 shift on core_clk and chain 19 on apb_pclk. The tester's
# budget is 10 ns in and out of the 40 ns shift period. The other modes keep
# the same quarter of the period, so that every scan port stays constrained.
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set apb_scan_inputs [get_ports {scan_in[19]}]
set apb_scan_outputs [get_ports {scan_out[19]}]
set core_scan_budget [expr {$core_period / 4}]
set apb_scan_budget [expr {$apb_period / 4}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_outside -max $apb_scan_budget $apb_scan_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_scan_inputs
set_output_delay {*}$apb_outside -max $apb_scan_budget $apb_scan_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_scan_outputs
# The tester moves scan_en with the same 10 ns budget in shift mode. It
# reaches the chains of both clocks and the four partitions' scan_en pins,
# and counts from core_clk alone. An apb_pclk arrival as well would be timed
# into the core_clk flops, whose tree is about 3 ns longer, and miss hold
# there by that much. From core_clk it reaches the apb_pclk chain later than
# that clock, which loosens hold there.
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max 10.0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}

# Reset inputs
# core_rst_n and apb_presetn are asserted asynchronously and released through
# a two-flop synchronizer in their own domain. The delay of 0 only starts the
# timer at the port. Each release is bounded to one period of its clock, and
# its removal check is dropped because the synchronizer owns the release.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0.0 [get_ports apb_presetn]
# core reset, asynchronous: bounded to one core_clk period
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core reset, asynchronous: no removal check
set_false_path -hold -from [get_ports core_rst_n]
# APB reset, asynchronous: bounded to one apb_clk period
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
# APB reset, asynchronous: no removal check
set_false_path -hold -from [get_ports apb_presetn]

# Partition resets
# Each partition releases its rst_n through a two-flop synchronizer of its
# own, so the top's reset reaches it as an asynchronous input. Proof for the
# hold exception inside core_clk: in functional mode rst_n drives only the
# asynchronous clears of that synchronizer (the partition's reset crossing
# is checked as scheme reset at its own level), and a clear pin has no data
# to hold. The partition's release is then the synchronizer's own edge.
set pair_resets [get_pins {u_pair_*/rst_n}]
# partition reset, asynchronous: bounded to one core_clk period
set_max_delay $core_period -ignore_clock_latency -through $pair_resets
# partition reset, asynchronous: no removal check
set_false_path -hold -through $pair_resets

# APB and core crossings
# The two clocks are asynchronous. Every path between them goes through one
# of the handshake's crossings below, and each is bounded to one core_clk
# period, with its clock latencies left out. Its hold check is dropped,
# because a synchronizer or the handshake decides when the data is taken.
set crossing_bound $core_period

# The exceptions name the synchronizer inputs and the nets between the two
# domains, not the launch registers, because the flow swaps those for scan
# flops after reading this file and an exception on a swapped cell is lost.

# APB to core: the level request, into the core's two-flop synchronizer
set request_sync [get_pins {u_register_block.u_request_sync.first_stage*/D}]
# request into its synchronizer: bounded, so that it arrives within one edge
set_max_delay $crossing_bound -ignore_clock_latency -to $request_sync
# request into its synchronizer: no hold check across the clocks
set_false_path -hold -to $request_sync

# APB to core: the core-reset flag, into the core's two-flop synchronizer
set flag_sync [get_pins {u_register_block.u_flag_sync.first_stage*/D}]
# core-reset flag into its synchronizer: bounded like the request
set_max_delay $crossing_bound -ignore_clock_latency -to $flag_sync
# core-reset flag into its synchronizer: no hold check across the clocks
set_false_path -hold -to $flag_sync

# APB to core: address, data and direction holding registers, which feed only
# the core's copy of them. The core copies them on the edge where the
# synchronized request is first seen, two or more core_clk edges after they
# were loaded, so one period leaves them settled.
set holding_nets [get_nets {request_address[*] request_data[*] request_write}]
# holding registers into the core's copy: bounded like the request
set_max_delay $crossing_bound -ignore_clock_latency -through $holding_nets -to [get_clocks core_clk]
# holding registers into the core's copy: stable while copied, no hold check
set_false_path -hold -through $holding_nets -to [get_clocks core_clk]

# Core to APB: the level acknowledge, into the APB side's synchronizer
set acknowledge_sync [get_pins {u_apb_slave.u_acknowledge_sync.first_stage*/D}]
# acknowledge into its synchronizer: bounded, so that it arrives within one edge
set_max_delay $crossing_bound -ignore_clock_latency -to $acknowledge_sync
# acknowledge into its synchronizer: no hold check across the clocks
set_false_path -hold -to $acknowledge_sync

# Core to APB: read data, which feeds only the APB read register. It is
# loaded before the acknowledge rises and taken when the synchronized
# acknowledge is seen, two or more apb_clk edges later.
set read_nets [get_nets {acknowledge_data[*]}]
# read data into the APB side: bounded like the acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -through $read_nets -to [get_clocks apb_clk]
# read data into the APB side: stable while taken, no hold check
set_false_path -hold -through $read_nets -to [get_clocks apb_clk]
