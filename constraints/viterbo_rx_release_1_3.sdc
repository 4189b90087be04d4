# viterbo_rx release 1.3: release 1.0's constraints, the core-ready level and the rearm toggle

# The flow reads a copy of this file from its results folder, so it names
# release 1.0's file in TOP_BASE_SDC. Sign-off reads it from the project's root.
if {[info exists ::env(TOP_BASE_SDC)]} {
  source $::env(TOP_BASE_SDC)
} else {
  source constraints/viterbo_rx.sdc
}

# Core to APB: the core-ready level, into the APB side's synchronizer
set ready_sync [get_pins {u_apb_slave.u_ready_sync.first_stage*/D}]
# core ready into its synchronizer: bounded like the acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -to $ready_sync
# core ready into its synchronizer: no hold check across the clocks
set_false_path -hold -to $ready_sync

# APB to core: the rearm toggle, into the core's two-flop synchronizer
set rearm_request_sync [get_pins {u_register_block.u_rearm_sync.first_stage*/D}]
# rearm toggle into its synchronizer: bounded like the request
set_max_delay $crossing_bound -ignore_clock_latency -to $rearm_request_sync
# rearm toggle into its synchronizer: no hold check across the clocks
set_false_path -hold -to $rearm_request_sync

# Core to APB: the returned rearm toggle, into the APB side's synchronizer
set rearm_done_sync [get_pins {u_apb_slave.u_rearm_sync.first_stage*/D}]
# returned toggle into its synchronizer: bounded like the acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -to $rearm_done_sync
# returned toggle into its synchronizer: no hold check across the clocks
set_false_path -hold -to $rearm_done_sync
