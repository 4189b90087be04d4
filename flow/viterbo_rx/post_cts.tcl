# Tap arrivals, then port budgets and repair on the built tree

# Tree buffers over the fanout limit
# The tree builder gave the root of the small apb_pclk tree 16 loads, over
# Liberty's limit of 8. Such a buffer's loads go behind new buffers of its
# own kind, in groups by location, so that every load gains the same stage.
set limit $::env(CTS_CLUSTER_SIZE)
set block [ord::get_db_block]
foreach net [$block getNets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $loads] <= $limit} continue
  set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
  set placed [lsort -integer -index 0 [lmap iterm $loads {concat [[$iterm getInst] getLocation] [list $iterm]}]]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $limit}] [expr {($group + 1) * $limit - 1}]]
    set name "[$driver getName]_split_$group"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    set x 0
    set y 0
    foreach entry $members {
      lassign $entry member_x member_y iterm
      $iterm disconnect
      $iterm connect $branch
      incr x $member_x
      incr y $member_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
  utl::info FLW 976 "[$driver getName]: [llength $loads] loads split behind $groups buffers"
}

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
