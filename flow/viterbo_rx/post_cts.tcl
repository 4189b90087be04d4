# Tap arrivals, then port budgets and repair on the built tree

# Tree buffers over the fanout limit
source [file join [file dirname [info script]] .. scripts clock_repair.tcl]

set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_balance.tcl]

# Trunk, taps and their delay cells stay as built. The flow's global_connect
# skips dont_touch cells, so their supplies are joined first.
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_t* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement

# SDC_FILE is gone by this stage, so the constraints are read as
# TOP_SDC_FILE. The port budgets follow the mean arrival at the registers,
# so they are read once the taps are set.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
report_clock_latency -clock core_clk

# Setup first, its rebuffer chains out again, then hold
repair_timing_helper -setup
source [file join [file dirname [info script]] rebuffer_chains.tcl]
repair_timing_helper -setup -max_iterations 3
source [file join [file dirname [info script]] rebuffer_chains.tcl]
repair_timing_helper -hold
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
