# Early clock branch of the echo-table memories

# The tree builder balances the memories against the register tree with
# chains of delay buffers, which clock them 0.1 to 0.5 ns after the flops
# (run P14 before its ECO). Their clock pins are taken off that tree here
# and get a branch of their own from the clock port: a chain of large
# buffers up the east side of the column, with one tap buffer below each
# memory's pins. Each pin is then
# brought to MEMORY_CLOCK_LEAD before the mean arrival at the flops, at the
# slow corner, by delay cells in front of it. The memories' write data needs
# a long hold and their read a head start.
set ::memory_block [ord::get_db_block]
set memory_lead $::env(MEMORY_CLOCK_LEAD)
set memory_tolerance 0.03

# Memory clock pins, found by their Liberty clock flag
set memory_pins {}
set memory_groups {}
foreach inst [$::memory_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set group {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    lappend memory_pins [get_full_name $pin]
    lappend group $iterm
  }
  if {[llength $group]} {
    lappend memory_groups [list [[$inst getBBox] yMin] $inst $group]
  }
}
if {![llength $memory_pins]} {
  utl::error FLW 904 "no memory clock pin on a clock net"
}
set memory_groups [lsort -integer -index 0 $memory_groups]

# Off the tree, and the tree's cells that are left without loads out
foreach entry $memory_groups {
  foreach iterm [lindex $entry 2] {
    $iterm disconnect
  }
}
set removed_cells 0
while {1} {
  set idle {}
  foreach net [$::memory_block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver ne "" && !$loads && ![[$driver getMaster] isSequential]} {
      lappend idle [list $driver $net $dummies]
    }
  }
  if {![llength $idle]} break
  foreach entry $idle {
    lassign $entry driver net dummies
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
      incr removed_cells
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed_cells
  }
}

# Branch from the clock port
set ::branch_buffer [[ord::get_db] findMaster $::env(MEMORY_BRANCH_BUFFER)]
set tap_buffer [[ord::get_db] findMaster $::env(MEMORY_TAP_BUFFER)]
set ::branch_spacing [ord::microns_to_dbu $::env(MEMORY_BRANCH_SPACING)]
set clock_port [$::memory_block findBTerm $::env(MEMORY_CLOCK_PORT)]
if {$clock_port eq "NULL" || $::branch_buffer eq "NULL" || $tap_buffer eq "NULL"} {
  utl::error FLW 910 "no clock port $::env(MEMORY_CLOCK_PORT) or no branch buffers"
}
set root_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMax]
set ::branch_cells 0

proc branch_cell {master x y input} {
  set name "memory_clock_branch_[incr ::branch_cells]"
  set inst [odb::dbInst_create $::memory_block $master $name]
  set net [odb::dbNet_create $::memory_block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

# Buffers at most the spacing apart along a straight run, the last one at
# the run's end. Returns the net that each one drives, with its position
# along the run.
proc branch_run {net x_from y_from x_to y_to} {
  set length [expr {abs($x_to - $x_from) + abs($y_to - $y_from)}]
  set steps [expr {max(1, int(ceil(double($length) / $::branch_spacing)))}]
  set nets {}
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x_from + ($x_to - $x_from) * $step / $steps}]
    set y [expr {$y_from + ($y_to - $y_from) * $step / $steps}]
    set net [branch_cell $::branch_buffer $x $y $net]
    lappend nets [list $y $net]
  }
  return $nets
}

proc pins_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [$box yMin]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A spine up the east side of the column from a buffer at its foot, which
# the clock port drives, to the channel of the highest memory. Each memory's tap sits just below its pins and hangs on the spine
# net that passes its channel (the lowest memory's pins face open rows).
set channel_offset [ord::microns_to_dbu [expr {$::env(MEMORY_CHANNEL) / 2.0}]]
set tap_offset [ord::microns_to_dbu 8]
set spine_x [expr {[[[lindex $memory_groups 0 1] getBBox] xMax] + [ord::microns_to_dbu 20]}]
lassign [pins_center [lindex $memory_groups end 2]] pin_x pin_y
set spine_top [expr {$pin_y - $channel_offset}]
set start_y [expr {$port_y + [ord::microns_to_dbu 10]}]
set net [branch_cell $::branch_buffer $spine_x $start_y $root_net]
set spine [branch_run $net $spine_x $start_y $spine_x $spine_top]
foreach entry $memory_groups {
  lassign $entry memory_y inst iterms
  lassign [pins_center $iterms] pin_x pin_y
  set channel_y [expr {$pin_y - $channel_offset}]
  set feed $net
  foreach step $spine {
    lassign $step step_y step_net
    if {$step_y <= $channel_y} {
      set feed $step_net
    }
  }
  set tap [branch_cell $tap_buffer $pin_x [expr {$pin_y - $tap_offset}] $feed]
  foreach iterm $iterms {
    $iterm connect $tap
  }
}
utl::info FLW 914 [format "memory clock branch: %d cells for %d memories, %d tree cells taken out" \
  $::branch_cells [llength $memory_groups] $removed_cells]

proc memory_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc flop_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    utl::error FLW 905 "no flop clock pin with an arrival"
  }
  return [expr {$total / $count}]
}

# One delay cell between a memory clock pin and its net, or the last one out
proc pad_memory_pin {pin master} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set net [$iterm getNet]
  set name "memory_clock_delay_[incr ::memory_cells]"
  set cell [odb::dbInst_create $::memory_block $master $name]
  set delayed [odb::dbNet_create $::memory_block ${name}_net]
  $delayed setSigType CLOCK
  $iterm disconnect
  $iterm connect $delayed
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  set box [$iterm getBBox]
  $cell setLocation [$box xMin] [expr {[$box yMin] - [$master getHeight]}]
  $cell setPlacementStatus PLACED
}

proc unpad_memory_pin {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set delayed [$iterm getNet]
  foreach other [$delayed getITerms] {
    if {[$other isOutputSignal]} {
      set cell [$other getInst]
    }
  }
  set net [[$cell findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $delayed
  $iterm connect $net
}

set memory_masters {}
foreach name $::env(MEMORY_CLOCK_PAD_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 906 "no delay cell $name"
  }
  lappend memory_masters $master
}

# Pad each pin up to its goal
# Cells go in longest first while they fit. A cell that overshoots comes out
# again unless it is the shortest and still brings the pin closer.
estimate_parasitics -placement
set flop_mean [flop_mean_arrival]
set goal [expr {$flop_mean - $memory_lead}]
set ::memory_cells 0
set late {}
foreach pin $memory_pins {
  set arrival [memory_arrival $pin]
  set before $arrival
  foreach master $memory_masters {
    set shortest [expr {$master eq [lindex $memory_masters end]}]
    while {$goal - $arrival > $memory_tolerance} {
      pad_memory_pin $pin $master
      estimate_parasitics -placement
      set now [memory_arrival $pin]
      if {$now > $goal + $memory_tolerance && (!$shortest || $now - $goal > $goal - $arrival)} {
        unpad_memory_pin $pin
        incr ::memory_cells -1
        estimate_parasitics -placement
        break
      }
      set arrival $now
    }
  }
  if {$arrival > $flop_mean} {
    lappend late $pin
  }
  utl::info FLW 907 [format "%-44s %.3f -> %.3f ns, lead %.3f ns" $pin $before $arrival [expr {$flop_mean - $arrival}]]
}
utl::info FLW 908 [format "flop mean %.3f ns, memory goal %.3f ns, %d delay cells before %d memory clock pins" \
  $flop_mean $goal $::memory_cells [llength $memory_pins]]
if {[llength $late]} {
  utl::error FLW 909 "[llength $late] memory clock pins later than the flops' mean: [lrange $late 0 3]"
}
