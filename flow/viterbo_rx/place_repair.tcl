# Repair of the placed top, ahead of legalization

# The resizer after global placement leaves a few long nets over the slew
# limit, among them the delay-line address that runs to both memories, and a
# second pass repairs them. The top's own paths are long register-to-register
# runs along the strip, so setup is repaired here too, before the tree, and
# the flow's report of this stage shows the repaired slack. Hold waits for
# the tree.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup

# Rebuffer chains
source [file join [file dirname [info script]] rebuffer_chains.tcl]
estimate_parasitics -placement

# The flow joins new cells to the supplies only at its end, so the buffers
# of both repairs are joined here, where the placed database is written.
global_connect
