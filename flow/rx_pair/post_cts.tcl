# Tree repairs and the memories' early branch, then port delays and repair

set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. scripts clock_repair.tcl]
source [file join [file dirname [info script]] memory_clock.tcl]
detailed_placement

# Port delays follow the built tree
# SDC_FILE is gone by this stage, hence the flow's own name for it.
set ::clock_tree_built 1
source $::env(PAIR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
