# Registers on every long bus between its end register and the partition

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {LIB_FILES TOP_NETLIST PAIR_NETLIST} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(PAIR_NETLIST)] {
  if {![file readable $file]} {
    stop "missing file $file"
  }
}

# Netlists
# The partition comes in as its netlist, so that the walk can find the
# register behind each partition pin.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(PAIR_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design viterbo_rx
set pairs {a b c d}
foreach pair $pairs {
  set instance [get_cells u_pair_$pair]
  if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
    stop "u_pair_$pair is missing or not read as the partition's netlist"
  }
}

# Buses
# Each entry: name, direction seen from the partition, pins, the pattern of
# its end register (or port), and the walk (func follows D, scan follows SCD).
set buses {
  samples in {smp_sample[*]} {u_sample_input?q*} func
  {transmit symbols} in {tx_symbol[*]} {u_tx_distribution?east_symbol*} func
  {config request} in {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]} {u_config_bus?cfg_*} func
  {far-echo symbol and valid} in {fe_symbol fe_valid} {u_delay_line?fe_*} func
  {timing error and decision} out {ted_error[*] ted_decision} {u_timing_detector?*} func
  {final decision and status} out {dec_symbol sts_ready sts_fe_ready} {u_deskew?east*} func
  {config read data} out {cfg_rdata[*]} {u_config_bus?read_data*} func
  {scan in} in {scan_in[*]} scan_in* scan
  {scan out} out {scan_out[*]} scan_out* scan
}

# The register block sends only addresses that are multiples of four, so the
# two low address bits of the config request are tied low ahead of every
# request station.
set tied {cfg_addr[0] cfg_addr[1]}

# A register input that carries the walk: D in functional mode, SCD in scan
# mode, never a clock, reset or scan enable
proc carries_walk {pin mode} {
  set name [get_property $pin lib_pin_name]
  if {[get_property $pin is_register_clock] || $name in {RESET_B SET_B SCE}} {
    return 0
  }
  expr {($mode eq "scan") == ($name eq "SCD")}
}

proc leaf_pins {pin} {
  set pins {}
  set iterator [[$pin net] connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] || [$other is_top_level_port]} {
      lappend pins $other
    }
  }
  $iterator finish
  return $pins
}

proc is_register {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

# A register's own next pins: its data inputs going back, its outputs going
# forward
proc register_pins {instance direction mode} {
  set pins {}
  foreach pin [get_pins -of_objects $instance] {
    set pin_direction [get_property $pin direction]
    if {$direction eq "back" && $pin_direction eq "input" && [carries_walk $pin $mode]} {
      lappend pins $pin
    } elseif {$direction eq "forward" && $pin_direction eq "output"} {
      lappend pins $pin
    }
  }
  return $pins
}

# One register stage from the given pins, backward to the drivers or forward
# to the loads through combinational cells. Returns the registers, ports and
# constants reached, each by full name with its kind and its object.
proc stage {start direction mode {inside ""}} {
  set reached {}
  set seen {}
  set queue $start
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    foreach other [leaf_pins $pin] {
      if {$other eq $pin} continue
      if {$inside ne "" && ![string match $inside [get_full_name $other]]} continue
      set other_direction [get_property $other direction]
      if {[$other is_top_level_port]} {
        if {($direction eq "back" && $other_direction eq "input")
            || ($direction eq "forward" && $other_direction eq "output")} {
          dict set reached [get_full_name $other] [list port $other]
        }
        continue
      }
      if {$direction eq "back" && $other_direction ne "output"} continue
      if {$direction eq "forward" && $other_direction ne "input"} continue
      set instance [$other instance]
      set name [get_full_name $instance]
      if {[is_register $instance]} {
        if {$direction eq "back" || [carries_walk $other $mode]} {
          dict set reached $name [list register $instance]
        }
        continue
      }
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[dict size $seen] > 20000} {
        stop "the logic around [get_full_name [lindex $start 0]] is too large to follow"
      }
      set next {}
      foreach cell_pin [get_pins -of_objects $instance] {
        set cell_direction [get_property $cell_pin direction]
        if {$direction eq "back" && $cell_direction eq "input"} {
          lappend next $cell_pin
        } elseif {$direction eq "forward" && $cell_direction eq "output"} {
          lappend next $cell_pin
        }
      }
      if {$direction eq "back" && ![llength $next]} {
        dict set reached $name [list constant $instance]
      }
      lappend queue {*}$next
    }
  }
  return $reached
}

# Walk
# From the partition pin away from the partition, one register stage at a
# time, until every register reached matches the end pattern.
set failures 0
foreach {bus direction pin_patterns end mode} $buses {
  set away [expr {$direction eq "in" ? "back" : "forward"}]
  set toward [expr {$direction eq "in" ? "forward" : "back"}]
  foreach pair $pairs {
    set pins {}
    foreach pattern $pin_patterns {
      lappend pins {*}[get_pins u_pair_$pair/$pattern]
    }
    if {![llength $pins]} {
      stop "$bus: no pins $pin_patterns on u_pair_$pair"
    }
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      set port_name [string range $pin_name [string length u_pair_$pair/] end]

      # partition register behind the pin
      set inner [stage [list $pin] $toward $mode "u_pair_$pair/*"]
      set inner_registers [dict keys [dict filter $inner script {name item} {
        expr {[lindex $item 0] eq "register"}
      }]]
      if {![llength $inner_registers] || [dict size $inner] != [llength $inner_registers]} {
        puts "FAIL $bus $pin_name: no register behind the pin inside the partition ([dict keys $inner])"
        incr failures
        continue
      }

      # top registers up to the end register
      set stations {}
      set stages 0
      set frontier [list $pin]
      set outcome {}
      for {set hop 0} {$hop < 8} {incr hop} {
        set reached [stage $frontier $away $mode]
        if {![dict size $reached]} {
          set outcome "nothing drives it"
          break
        }
        set names [dict keys $reached]
        set ends [lsearch -all -inline $names $end]
        set constants {}
        set ports {}
        dict for {name item} $reached {
          switch [lindex $item 0] {
            constant { lappend constants $name }
            port { lappend ports $name }
          }
        }
        if {[llength $constants]} {
          if {$port_name in $tied && [llength $constants] == [dict size $reached]} {
            set outcome tied
          } else {
            set outcome "reaches constants [lrange $constants 0 2]"
          }
          break
        }
        if {[llength $ends] == [llength $names]} {
          set outcome end
          break
        }
        if {[llength $ends]} {
          set outcome "reaches the end register and others ([lrange $names 0 3])"
          break
        }
        if {[llength $ports]} {
          set outcome "reaches ports $ports"
          break
        }
        lappend stations {*}$names
        incr stages
        set frontier {}
        dict for {name item} $reached {
          lappend frontier {*}[register_pins [lindex $item 1] $away $mode]
        }
      }
      if {$outcome ni {end tied}} {
        if {$outcome eq ""} {
          set outcome "no end register within 8 stages"
        }
        puts "FAIL $bus $pin_name: $outcome"
        incr failures
        continue
      }
      if {[llength [lsort -unique $stations]] != [llength $stations]} {
        puts "FAIL $bus $pin_name: the walk meets one register twice"
        incr failures
        continue
      }
      set cycles [expr {$stages + 1}]
      puts [format "BIT %s|%s|%s|%d|%s|%s|%s" $bus $pair $pin_name $cycles $outcome \
        [join $stations " "] [join [lrange $names 0 2] " "]]
    }
  }
}
if {$failures} {
  puts "BUS WALK FAIL $failures pins"
  exit 1
}
puts "BUS WALK DONE"
