# Clock insertion and spread at every flop and memory of both levels, one corner

source [file join [file dirname [info script]] flat_design.tcl]

set reports $::env(REPORT_DIR)
file mkdir $reports
set cap $::env(INSERTION_CAP_NS)
set memory_cell RM_IHPSG13_2P_256x32_c2_bm_bist

# Arrivals are read from the propagated search, so it runs once first.
report_worst_slack -max -digits 3

# Arrival of the rising clock edge at every flop and memory clock pin, early
# and late with the derates, in ns. Every register here takes the rising
# edge, so the rise at its pin must come from the clock's own rise.
set arrival [dict create]
set missing {}
set table [open $reports/arrivals.tsv w]
puts $table "pin\tclock\tearly_ns\tlate_ns"
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    lappend missing $name
    continue
  }
  if {![regexp {(\S+) \^ \(clock prop\)} [$late tag] -> clock]} {
    fail "$name: no propagated rising clock edge ([$late tag])"
    continue
  }
  set early_ns [expr {[$early arrival] * 1e9}]
  set late_ns [expr {[$late arrival] * 1e9}]
  dict set arrival $name [list $clock $early_ns $late_ns]
  puts $table [format "%s\t%s\t%.4f\t%.4f" $name $clock $early_ns $late_ns]
}
close $table
if {[llength $missing]} {
  fail "[llength $missing] clock pins without a clock arrival, e.g. [lrange $missing 0 2]"
}

# The middle of early and late serves for spreads and offsets, the late
# arrival for the cap.
proc middle {name} {
  lassign [dict get $::arrival $name] clock early late
  expr {($early + $late) / 2}
}

proc statistics {names} {
  set values [lmap name $names {middle $name}]
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]
}

proc report_group {label names} {
  if {![llength $names]} {
    fail "no clock pins in $label"
    return
  }
  lassign [statistics $names] count low mean high
  puts [format "  %-34s %6d %8.3f %8.3f %8.3f %8.3f" $label $count $low $mean $high [expr {$high - $low}]]
}

proc instance_name {pin_name} {
  string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

# Groups
set memories {}
set flops {}
foreach name [dict keys $arrival] {
  set cell [get_cells -of_objects [sta::find_pin $name]]
  if {[get_property $cell ref_name] eq $memory_cell} {
    lappend memories $name
  } else {
    lappend flops $name
  }
}
set memory_count [llength [lsort -unique [lmap name $memories {instance_name $name}]]]
if {$memory_count != 18} {
  fail "expected the 18 memories, found $memory_count with a clock arrival"
}

# Cap
set worst_name ""
set worst 0.0
foreach name [dict keys $arrival] {
  set late [lindex [dict get $arrival $name] 2]
  if {$late > $worst} {
    set worst $late
    set worst_name $name
  }
}
if {$worst > $cap} {
  fail [format "insertion %.3f ns at %s is above the cap of %.2f ns" $worst $worst_name $cap]
}

# Flops by clock and by level
set by_clock [dict create]
foreach name $flops {
  dict lappend by_clock [lindex [dict get $arrival $name] 0] $name
}
if {![dict exists $by_clock core_clk]} {
  stop "no flop on core_clk"
}
set core_flops [dict get $by_clock core_clk]
lassign [statistics $core_flops] core_count core_low core_mean core_high
puts ""
puts [format "  %-34s %6s %8s %8s %8s %8s" "clock pins (middle arrival, ns)" count min mean max spread]
dict for {clock names} $by_clock {
  report_group "$clock flops" $names
}
set levels [dict create]
foreach name $core_flops {
  set level top
  regexp {^(u_pair_[a-d])/} $name -> level
  dict lappend levels $level $name
}
foreach level [lsort [dict keys $levels]] {
  report_group "core_clk flops in $level" [dict get $levels $level]
}

# Registers on the top's port paths, by clock
set port_inputs [get_ports {afe_sample[*] pcs_tx_symbol[*] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set port_outputs [get_ports {afe_tx_symbol[*] afe_phase[*] pcs_rx_decision[*] pcs_rx_valid pcs_pair_status[*] apb_prdata[*] apb_pready apb_pslverr}]
set port_instances [dict create]
set ends [concat [get_fanout -from $port_inputs -flat -endpoints_only] \
  [get_fanin -to $port_outputs -flat -startpoints_only]]
foreach pin $ends {
  if {![$pin is_top_level_port]} {
    dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set port_pins [dict create]
foreach name $flops {
  if {[dict exists $port_instances [instance_name $name]]} {
    dict lappend port_pins [lindex [dict get $arrival $name] 0] $name
  }
}
foreach clock {core_clk apb_clk} {
  if {![dict exists $port_pins $clock]} {
    fail "no port register on $clock"
    continue
  }
  report_group "$clock port registers" [dict get $port_pins $clock]
}

# Bus stations, all four groups and each alone
set stations [lsearch -all -inline -glob $flops u_station_*]
report_group "bus stations" $stations
foreach pair {a b c d} {
  report_group "bus stations of pair $pair" [lsearch -all -inline -glob $stations u_station_${pair}_*]
}

# Memory taps against the mean arrival of the core_clk flops
puts ""
puts [format "  %-58s %8s %8s" "memory clock pin" arrival offset]
set offsets {}
foreach name [lsort $memories] {
  set offset [expr {[middle $name] - $core_mean}]
  lappend offsets $offset
  puts [format "  %-58s %8.3f %8.3f" $name [middle $name] $offset]
}
if {[llength $offsets]} {
  set offsets [lsort -real $offsets]
  set memory_offset [format "%.3f %.3f %.3f" [lindex $offsets 0] \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [lindex $offsets end]]
} else {
  set memory_offset "- - -"
}

# Verdict
set port_spread {}
foreach clock {core_clk apb_clk} {
  if {[dict exists $port_pins $clock]} {
    lassign [statistics [dict get $port_pins $clock]] count low mean high
    lappend port_spread [format "%s %.3f" $clock [expr {$high - $low}]]
  }
}
set station_spread "-"
if {[llength $stations]} {
  lassign [statistics $stations] count low mean high
  set station_spread [format "%.3f" [expr {$high - $low}]]
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts ""
puts [format "INSERTION %s max %.3f cap %.2f flop_mean %.3f flop_spread %.3f port_spread {%s} station_spread %s memory_offset_min_mean_max {%s} %s" \
  $::env(CORNER) $worst $cap $core_mean [expr {$core_high - $core_low}] [join $port_spread ", "] \
  $station_spread $memory_offset $verdict]
exit [expr {$verdict eq "FAIL"}]
