# Memory clock lead and hold cells before memory pins, one corner of a partition

# Parasitics from SPEF, or from the flow's placement estimate with the RC
# settings named in ESTIMATE_RC (for the tree stage, before routing)
set estimate [expr {[info exists ::env(ESTIMATE_RC)] && $::env(ESTIMATE_RC) ne ""}]
set parasitics [expr {$estimate ? "ESTIMATE_RC" : "SPEF"}]
foreach name [list LAYOUT_DB SDC_FILE LIB_FILES CORNER $parasitics] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LAYOUT_DB) $::env(SDC_FILE) $::env($parasitics) $::env(LIB_FILES)] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}

foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$estimate} {
  source $::env(ESTIMATE_RC)
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}
set block [ord::get_db_block]

# Memory clock pins and flop clock pins
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [$inst getName]
  }
}
if {![llength $memories]} {
  puts "FAIL no memory in [file tail $::env(LAYOUT_DB)]"
  exit 1
}
set memory_arrivals {}
foreach name $memories {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    lappend memory_arrivals [get_full_name $pin] $arrival
  }
}
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
  set total [expr {$total + $arrival}]
  incr count
}
if {!$count || ![llength $memory_arrivals]} {
  puts "FAIL no clock arrival at the flops or the memories"
  exit 1
}
set flop_mean [expr {$total / $count}]
set leads {}
foreach {pin arrival} $memory_arrivals {
  set lead [expr {$flop_mean - $arrival}]
  lappend leads $lead
  puts [format "  %-48s arrival %.3f lead %.3f" $pin $arrival $lead]
}
set leads [lsort -real $leads]
set mean_lead [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]

# Delay cells whose loads reach a memory pin, through buffers and delay cells
proc reaches_memory {inst depth} {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach pin [[$output getNet] getITerms] {
    if {![$pin isInputSignal]} continue
    set master [[$pin getInst] getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {$depth < 8 && [regexp {^sg13g2_(dlygate|buf_)} [$master getName]]
        && [reaches_memory [$pin getInst] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}
set hold_cells 0
set delay_cells 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
  incr delay_cells
  if {[reaches_memory $inst 0]} {
    incr hold_cells
  }
}

puts [format "MEMORY_CLOCK %s flops %d flop_mean %.3f memory_pins %d lead_min %.3f lead_mean %.3f lead_max %.3f delay_cells %d before_memory_pins %d" \
  $::env(CORNER) $count $flop_mean [expr {[llength $memory_arrivals] / 2}] [lindex $leads 0] $mean_lead [lindex $leads end] \
  $delay_cells $hold_cells]
set failed 0
if {[lindex $leads 0] < 0} {
  puts [format "FAIL a memory clock pin %.3f ns after the flops' mean" [expr {-[lindex $leads 0]}]]
  set failed 1
}

# Flops' mean against its goal
# The top's tree is balanced to a partition's mean flop arrival, and its
# port budgets count from it, so a new implementation must keep that mean.
if {[info exists ::env(FLOP_MEAN_GOAL)] && $::env(FLOP_MEAN_GOAL) ne ""} {
  set tolerance 0.025
  set offset [expr {$flop_mean - $::env(FLOP_MEAN_GOAL)}]
  puts [format "FLOP_MEAN %s flop_mean %.3f goal %.3f offset %+.3f tolerance %.3f" \
    $::env(CORNER) $flop_mean $::env(FLOP_MEAN_GOAL) $offset $tolerance]
  if {abs($offset) > $tolerance} {
    puts [format "FAIL flops' mean clock arrival %.3f ns is %+.3f ns off its goal %.3f ns" \
      $flop_mean $offset $::env(FLOP_MEAN_GOAL)]
    set failed 1
  }
}

# Memory clock lead against its range, to the picosecond
if {[info exists ::env(LEAD_RANGE)] && $::env(LEAD_RANGE) ne ""} {
  lassign $::env(LEAD_RANGE) lead_low lead_high
  set lead_min [expr {round([lindex $leads 0] * 1000) / 1000.0}]
  set lead_max [expr {round([lindex $leads end] * 1000) / 1000.0}]
  if {$lead_min < $lead_low || $lead_max > $lead_high} {
    puts [format "FAIL memory clock lead %.3f to %.3f ns, outside %.3f to %.3f ns" \
      $lead_min $lead_max $lead_low $lead_high]
    set failed 1
  }
}
exit $failed
