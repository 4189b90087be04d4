# Memory clock lead and hold cells before memory pins, one corner of a partition

foreach name {LAYOUT_DB SDC_FILE LIB_FILES SPEF CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LAYOUT_DB) $::env(SDC_FILE) $::env(SPEF) $::env(LIB_FILES)] {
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
read_spef $::env(SPEF)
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
if {[lindex $leads 0] < 0} {
  puts [format "FAIL a memory clock pin %.3f ns after the flops' mean" [expr {-[lindex $leads 0]}]]
  exit 1
}
