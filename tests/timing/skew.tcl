# Clock skew at the bus stations and the edges of the top, flat, one corner

source [file join [file dirname [info script]] flat_design.tcl]

set reports $::env(REPORT_DIR)
file mkdir $reports

# Arrivals are read from the propagated search, so it runs once first.
report_worst_slack -max -digits 3

# Timing arcs of each Liberty cell, cached: the clock of each checked input
# and of each register output, and the combinational arcs both ways
set cell_arcs [dict create]
proc arcs {instance} {
  global cell_arcs
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    stop "[get_full_name $instance] has no Liberty cell"
  }
  set name [get_name $cell]
  if {![dict exists $cell_arcs $name]} {
    set arcs [dict create checks {} launches {} forward {} backward {}]
    foreach arc_set [$cell timing_arc_sets] {
      set from [[$arc_set from] name]
      set to [[$arc_set to] name]
      switch -- [$arc_set role] {
        setup { dict set arcs checks $to $from }
        "Reg Clk to Q" { dict set arcs launches $to $from }
        combinational {
          dict update arcs forward forward backward backward {
            dict lappend forward $from $to
            dict lappend backward $to $from
          }
        }
      }
    }
    dict set cell_arcs $name $arcs
  }
  dict get $cell_arcs $name
}

proc net_pins {pin role} {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && ![$other is_hierarchical] && ![$other is_top_level_port]
        && [$other is_$role]} {
      lappend pins $other
    }
  }
  $iterator finish
  return $pins
}

# Scan data and scan enable only carry the shift paths, so they never count
# as a capture.
set scan_pins {SCD SCE}

# Registers whose outputs reach a pin through combinational cells alone, as
# their clock pins. The walk stops at register outputs, so asynchronous
# set and clear arcs never make a reset synchronizer look like a launch.
proc launches_into {pin} {
  set launches {}
  set visited [dict create]
  set pending [net_pins $pin driver]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    if {[dict exists $visited $driver]} {
      continue
    }
    dict set visited $driver 1
    set instance [$driver instance]
    set arcs [arcs $instance]
    set port [get_property $driver lib_pin_name]
    if {[dict exists $arcs launches $port]} {
      lappend launches [get_full_name [$instance find_pin [dict get $arcs launches $port]]]
      continue
    }
    if {![dict exists $arcs backward $port]} {
      continue
    }
    foreach input [dict get $arcs backward $port] {
      lappend pending {*}[net_pins [$instance find_pin $input] driver]
    }
  }
  lsort -unique $launches
}

# Registers and memories that capture from a pin through combinational cells
# alone, as the clock pins of their checks
proc captures_from {pin} {
  global scan_pins
  set captures {}
  set visited [dict create]
  set pending [net_pins $pin load]
  while {[llength $pending]} {
    set pending [lassign $pending load]
    if {[dict exists $visited $load]} {
      continue
    }
    dict set visited $load 1
    set instance [$load instance]
    set arcs [arcs $instance]
    set port [get_property $load lib_pin_name]
    if {[dict exists $arcs checks $port]} {
      if {$port ni $scan_pins} {
        lappend captures [get_full_name [$instance find_pin [dict get $arcs checks $port]]]
      }
      continue
    }
    if {![dict exists $arcs forward $port]} {
      continue
    }
    foreach output [dict get $arcs forward $port] {
      lappend pending {*}[net_pins [$instance find_pin $output] load]
    }
  }
  lsort -unique $captures
}

# Launch and capture pairs of one register, with its own clock pin on the
# capture or the launch side
proc register_pairs {instance} {
  global scan_pins
  set arcs [arcs $instance]
  set into {}
  set out_of {}
  dict for {port clock_port} [dict get $arcs checks] {
    if {$port in $scan_pins} {
      continue
    }
    set clock_pin [get_full_name [$instance find_pin $clock_port]]
    foreach launch [launches_into [$instance find_pin $port]] {
      lappend into [list $launch $clock_pin]
    }
  }
  dict for {port clock_port} [dict get $arcs launches] {
    set clock_pin [get_full_name [$instance find_pin $clock_port]]
    foreach capture [captures_from [$instance find_pin $port]] {
      lappend out_of [list $clock_pin $capture]
    }
  }
  list $into $out_of
}

# Clock arrival at a register clock pin, cached. The middle of the early and
# late arrival is the arrival without the OCV derates, as in the insertion
# report.
set arrivals [dict create]
proc arrival {name} {
  global arrivals
  if {[dict exists $arrivals $name]} {
    return [dict get $arrivals $name]
  }
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    stop "$name has no clock arrival"
  }
  if {![regexp {(\S+) \^ \(clock prop\)} [$late tag] -> clock]} {
    stop "$name: no propagated rising clock edge ([$late tag])"
  }
  set early_ns [expr {[$early arrival] * 1e9}]
  set late_ns [expr {[$late arrival] * 1e9}]
  set result [list $clock [expr {($early_ns + $late_ns) / 2}] $early_ns $late_ns]
  dict set arrivals $name $result
  return $result
}

proc instance_name {pin_name} {
  string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

# Every launch and capture pair goes to pairs.tsv, and the pair with the
# largest skew of each group and side goes to the table. Pairs across clocks
# are asynchronous and are only counted. Memories are clocked early on
# purpose, so their pairs are summed up apart from the flops.
set memory_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set pairs_file [open $reports/pairs.tsv w]
puts $pairs_file "class\tgroup\tside\tlaunch\tcapture\tclock\tlaunch_ns\tcapture_ns\tskew_ns\tlaunch_early_ns\tlaunch_late_ns\tcapture_early_ns\tcapture_late_ns"
set rows {}
set crossings 0
set class_skews [dict create]

proc record {class group side pairs {required 1}} {
  global pairs_file rows crossings class_skews memory_cell
  set worst {}
  set count 0
  foreach pair $pairs {
    lassign $pair launch capture
    if {$launch eq $capture} {
      continue
    }
    lassign [arrival $launch] launch_clock launch_ns launch_early launch_late
    lassign [arrival $capture] capture_clock capture_ns capture_early capture_late
    if {$launch_clock ne $capture_clock} {
      incr crossings
      continue
    }
    set skew [expr {$capture_ns - $launch_ns}]
    puts $pairs_file [format "%s\t%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" \
      $class $group $side $launch $capture $launch_clock $launch_ns $capture_ns $skew \
      $launch_early $launch_late $capture_early $capture_late]
    set entry [list $skew $launch $capture $launch_ns $capture_ns]
    set summed $class
    foreach pin [list $launch $capture] {
      if {[get_property [get_cells -of_objects [sta::find_pin $pin]] ref_name] eq $memory_cell} {
        set summed "$class memory"
      }
    }
    dict lappend class_skews $summed $entry
    if {![llength $worst] || abs($skew) > abs([lindex $worst 0])} {
      set worst $entry
    }
    incr count
  }
  if {!$count} {
    if {$required} {
      fail "no register pair on the $side side of $group"
    }
    return
  }
  lappend rows [list $group $side $count {*}$worst]
}

# Stations
set buses {
  sample   forward
  symbol   forward
  request  forward
  far_echo forward
  error    backward
  decision backward
  rdata    backward
}
set stations {}
foreach pair {a b c d} {
  foreach bus [dict keys $buses] {
    lappend stations u_station_${pair}_$bus
  }
}
if {[info exists ::env(SKEW_STATIONS)] && [string trim $::env(SKEW_STATIONS)] ne ""} {
  set stations $::env(SKEW_STATIONS)
}

foreach station $stations {
  if {![regexp {^u_station_([a-z])_(\w+)$} $station -> pair bus] || ![dict exists $buses $bus]} {
    fail "unknown station $station"
    continue
  }
  set registers [lmap cell [get_cells -quiet $station/*] {
    if {![dict size [dict get [arcs $cell] launches]]} {
      continue
    }
    set cell
  }]
  if {![llength $registers]} {
    fail "no register in $station"
    continue
  }

  # A forward bus runs from the top's end register through the station into
  # the partition's port register, and a backward bus the other way.
  set into {}
  set out_of {}
  foreach cell $registers {
    lassign [register_pairs $cell] cell_into cell_out_of
    lappend into {*}$cell_into
    lappend out_of {*}$cell_out_of
  }
  set partition u_pair_$pair/*
  if {[dict get $buses $bus] eq "forward"} {
    set top_side [list "top to station" $into 0]
    set partition_side [list "station to partition" $out_of 1]
    set sides [list $top_side $partition_side]
  } else {
    set top_side [list "station to top" $out_of 1]
    set partition_side [list "partition to station" $into 0]
    set sides [list $partition_side $top_side]
  }
  set stray {}
  lassign $top_side label pairs index
  foreach pair_of_pins $pairs {
    set register [lindex $pair_of_pins $index]
    if {[string match u_pair_* $register]} {
      lappend stray $register
    }
  }
  lassign $partition_side label pairs index
  foreach pair_of_pins $pairs {
    set register [lindex $pair_of_pins $index]
    if {![string match $partition $register]} {
      lappend stray $register
    }
  }
  if {[llength $stray]} {
    fail "$station exchanges data with registers off its bus, e.g. [lrange [lsort -unique $stray] 0 2]"
  }
  foreach side $sides {
    lassign $side label pairs
    record stations $station $label $pairs
  }
}

# Edges
# Each port register is paired with every register that launches into it
# and every register that captures from it. Only the main direction must
# have a pair, because an output register need not feed anything else.
set edges {
  afe {west AFE input}   {afe_sample[*]}
  afe {west AFE output}  {afe_tx_symbol[*] afe_phase[*]}
  pcs {east PCS input}   {pcs_tx_symbol[*]}
  pcs {east PCS output}  {pcs_rx_decision[*] pcs_rx_valid pcs_pair_status[*]}
  apb {south APB input}  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  apb {south APB output} {apb_prdata[*] apb_pready apb_pslverr}
}
if {[info exists ::env(SKEW_EDGES)] && [string trim $::env(SKEW_EDGES)] ne ""} {
  set edges $::env(SKEW_EDGES)
}

foreach {class label patterns} $edges {
  lassign $label side edge direction
  set group "$side $edge"
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    fail "no port matches $patterns"
    continue
  }
  set port_registers {}
  foreach port $ports {
    set pin [sta::get_port_pin $port]
    if {$direction eq "input"} {
      lappend port_registers {*}[captures_from $pin]
    } else {
      lappend port_registers {*}[launches_into $pin]
    }
  }
  set port_registers [lsort -unique $port_registers]
  if {![llength $port_registers]} {
    fail "no register on the $group ${direction}s"
    continue
  }
  set into {}
  set out_of {}
  foreach instance [lsort -unique [lmap clock_pin $port_registers {instance_name $clock_pin}]] {
    lassign [register_pairs [get_cells $instance]] cell_into cell_out_of
    lappend into {*}$cell_into
    lappend out_of {*}$cell_out_of
  }
  if {$direction eq "input"} {
    record $class $group "from input register" $out_of
    record $class $group "into input register" $into 0
  } else {
    record $class $group "into output register" $into
    record $class $group "from output register" $out_of 0
  }
}
close $pairs_file

# Table
set header [format "  %-22s %-22s %6s  %-50s %-50s %8s %8s %8s" \
  "station or edge" side pairs "launch clock pin" "capture clock pin" launch capture skew]
set table [open $reports/skew.rpt w]
foreach channel [list stdout $table] {
  puts $channel ""
  puts $channel "clock skew at $::env(CORNER), capture minus launch, arrivals without derates (ns)"
  puts $channel $header
  foreach row $rows {
    lassign $row group side count skew launch capture launch_ns capture_ns
    puts $channel [format "  %-22s %-22s %6d  %-50s %-50s %8.3f %8.3f %+8.3f" \
      $group $side $count $launch $capture $launch_ns $capture_ns $skew]
  }
}

# Worst of each class
set summary {}
foreach channel [list stdout $table] {
  puts $channel ""
  puts $channel "worst skew at $::env(CORNER) (ns)"
  puts $channel [format "  %-12s %6s %8s %8s %8s  %s" class pairs min max worst "launch -> capture clock pin"]
}
foreach class {stations afe pcs apb {stations memory} {afe memory} {pcs memory} {apb memory}} {
  if {![dict exists $class_skews $class]} {
    if {[llength $class] == 1} {
      fail "no register pair in class $class"
      lappend summary "$class -"
    }
    continue
  }
  set entries [lsort -real -index 0 [dict get $class_skews $class]]
  set low [lindex $entries 0]
  set high [lindex $entries end]
  set worst [expr {abs([lindex $low 0]) > abs([lindex $high 0]) ? $low : $high}]
  set line [format "  %-12s %6d %+8.3f %+8.3f %+8.3f  %s -> %s" $class [llength $entries] \
    [lindex $low 0] [lindex $high 0] [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
  foreach channel [list stdout $table] {
    puts $channel $line
  }
  lappend summary [format "%s %+.3f" [join $class _] [lindex $worst 0]]
}
close $table

# Verdict
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts ""
puts [format "SKEW %s %s rows %d crossings %d %s" \
  $::env(CORNER) [join $summary " "] [llength $rows] $crossings $verdict]
exit [expr {$verdict eq "FAIL"}]
