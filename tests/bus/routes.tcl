# Routed layers, repeaters and lengths of the long buses of the top

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

set layout_db [setting LAYOUT_DB build/viterbo_rx/results/ihp-sg13g2/viterbo_rx/eco/6_final.odb]
set report_dir [setting REPORT_DIR build/bus/routes]
if {![file readable $layout_db]} {
  stop "missing database $layout_db"
}
read_db $layout_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $report_dir

# Buses
# Inbound buses run from their end register to the station and on to the
# partition pin, outbound ones the other way. The widths are a pair's.
set buses {
  sample   in  20
  symbol   in  4
  request  in  27
  far_echo in  2
  error    out 12
  decision out 3
  rdata    out 16
}
set pairs {a b c d}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc is_delay_cell {inst} {
  regexp {^sg13g2_dlygate} [[$inst getMaster] getName]
}

proc passes_signal {inst} {
  expr {[is_repeater $inst] || [is_delay_cell $inst]}
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  stop "[$inst getName] has no signal input"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  stop "[$inst getName] has no signal output"
}

# The single driver of a net, a cell output or an input port
proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  if {[llength $drivers] != 1} {
    stop "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc term_cell {term} {
  if {[string match *dbBTerm* $term]} {
    return port
  }
  return [[[$term getInst] getMaster] getName]
}

# Route graph of a net
# Nodes are points, whatever the layer, since a via joins two layers at one
# point. A point that lies inside another segment splits it, because the
# router does not always end a segment where a branch joins it.
proc route_graph {net} {
  global graphs net_wire
  set name [$net getName]
  if {[info exists graphs($name)]} {
    return $graphs($name)
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    stop "net $name is not routed"
  }
  set segments {}
  set points {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set start [$path cget -point]
    set previous "[$start getX] [$start getY]"
    dict set points $previous 1
    while {[$iterator getNextShape $shape]} {
      set point [$shape cget -point]
      set here "[$point getX] [$point getY]"
      dict set points $here 1
      if {![[$shape cget -shape] isVia] && $here ne $previous} {
        lappend segments [list {*}$previous {*}$here [[$shape cget -layer] getName]]
      }
      set previous $here
    }
  }
  if {![llength $segments]} {
    stop "net $name has no wire segments"
  }

  set split {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2 layer
    set inner {}
    dict for {point -} $points {
      lassign $point x y
      if {$x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)} {
        lappend inner $point
      } elseif {$y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)} {
        lappend inner $point
      }
    }
    if {$x1 == $x2} {
      set order [lsort -integer -index 1 [concat [list "$x1 $y1" "$x2 $y2"] $inner]]
    } else {
      set order [lsort -integer -index 0 [concat [list "$x1 $y1" "$x2 $y2"] $inner]]
    }
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      lappend split [list {*}$from {*}$to $layer]
    }
  }

  set edges {}
  set net_wire($name) 0
  foreach segment $split {
    lassign $segment x1 y1 x2 y2 layer
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    incr net_wire($name) $length
    dict lappend edges "$x1 $y1" [list "$x2 $y2" $layer $length]
    dict lappend edges "$x2 $y2" [list "$x1 $y1" $layer $length]
  }

  # A pin's own shape joins the route ends that land on it.
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set inside {}
    foreach point [dict keys $points] {
      lassign $point x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend inside $point
      }
    }
    foreach from $inside {
      foreach to $inside {
        if {$from ne $to} {
          dict lappend edges $from [list $to pin 0]
        }
      }
    }
  }
  set graphs($name) $edges
  return $edges
}

# Route node at a pin: a node inside the pin's box, else the nearest one
# within 2 um
proc pin_node {edges term} {
  global dbu
  set box [$term getBBox]
  set best {}
  set best_distance {}
  foreach node [dict keys $edges] {
    lassign $node x y
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set distance [expr {$dx + $dy}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  if {$best_distance > 2 * $dbu} {
    stop "no route end within 2 um of [term_name $term]"
  }
  return $best
}

# Wire along the route from one pin to another, by layer, in um
proc route_between {net from to} {
  global dbu
  set edges [route_graph $net]
  set source [pin_node $edges $from]
  set target [pin_node $edges $to]
  set reached [dict create $source {}]
  set queue [list $source]
  while {[llength $queue] && ![dict exists $reached $target]} {
    set queue [lassign $queue node]
    foreach edge [dict get $edges $node] {
      set next [lindex $edge 0]
      if {![dict exists $reached $next]} {
        dict set reached $next [list $node {*}[lrange $edge 1 2]]
        lappend queue $next
      }
    }
  }
  if {![dict exists $reached $target]} {
    stop "net [$net getName] has no route from [term_name $from] to [term_name $to]"
  }
  set layers {}
  set node $target
  while {$node ne $source} {
    lassign [dict get $reached $node] previous layer length
    if {$layer ne "pin"} {
      dict incr layers $layer $length
    }
    set node $previous
  }
  set lengths {}
  dict for {layer length} $layers {
    dict set lengths $layer [expr {double($length) / $dbu}]
  }
  return $lengths
}

# A run is a list of hops, each a driver, a load and the route between them
proc hop {from to} {
  list $from $to [route_between [$to getNet] $from $to]
}

# Backward from a load through repeaters and delay cells to the first other
# driver
proc run_back {load} {
  set hops {}
  while 1 {
    set driver [driver_of [$load getNet]]
    set hops [linsert $hops 0 [hop $driver $load]]
    if {[string match *dbBTerm* $driver] || ![passes_signal [$driver getInst]]} {
      return $hops
    }
    set load [input_of [$driver getInst]]
  }
}

# Loads of a net that carry the bus. Scan inputs and antenna diodes are
# not loads of the bus.
proc bus_loads {net} {
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[[$load getMTerm] getName] in {SCD SCE}} continue
    if {[string match *antenna* [[$inst getMaster] getName]]} continue
    lappend loads $load
  }
  return $loads
}

proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Forward from a driver through repeaters and delay cells to a pin of the
# named instance, or to an output port when the name is empty
proc run_to {driver name} {
  set stack [list [list $driver {}]]
  while {[llength $stack]} {
    set stack [lassign $stack item]
    lassign $item from hops
    set net [$from getNet]
    foreach load [bus_loads $net] {
      set inst [$load getInst]
      set path [concat $hops [list [hop $from $load]]]
      if {[$inst getName] eq $name} {
        return $path
      }
      if {[passes_signal $inst]} {
        lappend stack [list [output_of $inst] $path]
      }
    }
    foreach bterm [$net getBTerms] {
      if {$name eq "" && [$bterm getIoType] eq "OUTPUT"} {
        return [concat $hops [list [hop $from $bterm]]]
      }
    }
  }
  stop "no route from [term_name $driver] to [expr {$name eq "" ? "an output port" : $name}]"
}

# Forward from a driver through any cells to the registers that it reaches
# through the fewest cells, and the run to the one of them farthest along
# the routes
proc run_to_register {driver} {
  set level [list [list $driver {}]]
  set seen {}
  while {[llength $level]} {
    set farthest {}
    set farthest_length -1
    set next {}
    foreach item $level {
      lassign $item from hops
      foreach load [bus_loads [$from getNet]] {
        set inst [$load getInst]
        set path [concat $hops [list [hop $from $load]]]
        if {[is_register $inst]} {
          set length [run_length $path]
          if {$length > $farthest_length} {
            set farthest $path
            set farthest_length $length
          }
          continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [list $iterm $path]
          }
        }
      }
    }
    if {$farthest_length >= 0} {
      return $farthest
    }
    if {[dict size $seen] > 5000} {
      stop "the logic after [term_name $driver] is too large to follow"
    }
    set level $next
  }
  stop "no register after [term_name $driver]"
}

proc run_length {hops} {
  set total 0.0
  foreach hop $hops {
    foreach length [dict values [lindex $hop 2]] {
      set total [expr {$total + $length}]
    }
  }
  return $total
}

# One row a hop: bus, pair, bit, leg, hop index, driver, its cell, load,
# the net with its whole wire and its count of loads, the route length
# between the two pins and its length on each layer
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set hop_file [open $report_dir/hops.csv w]
puts $hop_file [join [concat {bus pair bit leg hop driver cell load net net_wire_um net_loads length_um} $layers] ,]

proc write_run {bus pair bit leg hops} {
  global hop_file layers net_wire dbu
  set index 0
  foreach hop $hops {
    lassign $hop from to lengths
    set net [$to getNet]
    set loads [llength [bus_loads $net]]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    set row [list $bus $pair $bit $leg $index [term_name $from] [term_cell $from] [term_name $to] \
      [$net getName] [format %.1f [expr {double($net_wire([$net getName])) / $dbu}]] $loads]
    set total 0.0
    foreach length [dict values $lengths] {
      set total [expr {$total + $length}]
    }
    lappend row [format %.1f $total]
    foreach layer $layers {
      lappend row [format %.1f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]]
    }
    puts $hop_file [join $row ,]
    incr index
  }
}

# Stations
set stations {}
foreach inst [$block getInsts] {
  if {[regexp {^u_station_([a-d])_([a-z_]+)/q\\\[(\d+)\\\]} [$inst getName] -> pair bus bit]
      && [$inst findITerm D] ne "NULL"} {
    dict set stations $bus $pair $bit $inst
  }
}

# Station buses
set traced 0
foreach {bus direction width} $buses {
  foreach pair $pairs {
    if {![dict exists $stations $bus $pair]} {
      stop "no station registers for $bus of pair $pair"
    }
    set bits [dict get $stations $bus $pair]
    if {[dict size $bits] != $width} {
      stop "$bus of pair $pair has [dict size $bits] station registers, not $width"
    }
    dict for {bit inst} $bits {
      set data [$inst findITerm D]
      set output [$inst findITerm Q]
      if {$direction eq "in"} {
        set end_run [run_back $data]
        set pin_run [run_to $output u_pair_$pair]
      } else {
        set pin_run [run_back $data]
        set end_run [run_to_register $output]
        set pin [lindex $pin_run 0 0]
        if {[string match *dbBTerm* $pin] || [[$pin getInst] getName] ne "u_pair_$pair"} {
          stop "$bus station $bit of pair $pair is fed from [term_name $pin], not from u_pair_$pair"
        }
      }
      write_run $bus $pair $bit end $end_run
      write_run $bus $pair $bit pin $pin_run
      incr traced
    }
  }
}

# Scan chain ends, straight between the south-edge ports and the partitions
foreach pair $pairs {
  set partition [$block findInst u_pair_$pair]
  if {$partition eq "NULL"} {
    stop "no instance u_pair_$pair"
  }
  set chain_ends 0
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      write_run scan_in $pair $bit port [run_back $iterm]
    } elseif {[regexp {^scan_out\[(\d+)\]$} $pin -> bit]} {
      write_run scan_out $pair $bit port [run_to $iterm ""]
    } else {
      continue
    }
    incr chain_ends
    incr traced
  }
  if {$chain_ends != 8} {
    stop "u_pair_$pair has $chain_ends scan chain ends, not 8"
  }
}
close $hop_file
puts "BUS ROUTES $traced bits traced, hops in $report_dir/hops.csv"
