# core_clk trunk along the strip, built before the tree builder

# Hooks are sourced inside a procedure, so what the procedures below share
# is global.
set ::block [ord::get_db_block]
set block $::block
set core [$block getCoreArea]
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
set pair_tap_master [[ord::get_db] findMaster $::env(CLOCK_PAIR_TAP_BUFFER)]
foreach master [list $::trunk_master $tap_master $pair_tap_master] name {CLOCK_TRUNK_BUFFER CLOCK_TAP_BUFFER CLOCK_PAIR_TAP_BUFFER} {
  if {$master eq "NULL"} {
    utl::error FLW 970 "no master $::env($name) for $name"
  }
}
set ::trunk_spacing [ord::microns_to_dbu $::env(CLOCK_TRUNK_SPACING)]

set root_port [$block findBTerm core_clk]
set root_net [$root_port getNet]

# Sinks
set pairs {}
set memory_pins {}
set registers {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "rx_pair"} {
    lappend pairs $iterm
  } elseif {[$master isBlock]} {
    lappend memory_pins $iterm
  } elseif {[$master isSequential]} {
    lappend registers $iterm
  } else {
    utl::error FLW 971 "core_clk reaches [$inst getName] ([$master getName]), which is neither a register nor a macro"
  }
}
if {[llength $pairs] != 4} {
  utl::error FLW 972 "core_clk reaches [llength $pairs] partition clock pins, not 4"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trunk height
# The trunk runs in the middle of the logic rows below the ten station rows
# (37.8 um) under the partitions.
set strip_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rx_pair"} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
set strip_top [expr {$strip_top - [ord::microns_to_dbu $::env(STRIP_GAP)]}]
set station_bottom [expr {$strip_top - [ord::microns_to_dbu 37.8]}]
set band_bottom [expr {$station_bottom - $::env(STRIP_LOGIC_ROWS) * [ord::microns_to_dbu 3.78]}]
set ::trunk_y [expr {($band_bottom + $station_bottom) / 2}]

proc new_buffer {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net never shares its cell's name, which Yosys can't read back.
proc new_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  return $net
}

# Buffers evenly spaced from (x_from) to (x_to) at the trunk's height, the
# last one at x_to. Returns the net that the last buffer drives.
proc trunk_line {input x_from x_to name} {
  set length [expr {abs($x_to - $x_from)}]
  set stages [expr {max(1, int(ceil(double($length) / $::trunk_spacing)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x_from + ($x_to - $x_from) * $stage / $stages}]
    set buffer [new_buffer $::trunk_master "${name}_$stage" $x $::trunk_y]
    [$buffer findITerm A] connect $net
    set net [new_net "${name}_$stage"]
    [$buffer findITerm X] connect $net
  }
  return $net
}

# Tree over the partition pins, sorted west to east
# Each node sits midway between the leaves below it. The pins stand one
# partition pitch apart, so every leaf is the same length of wire and the same
# number of buffers from the port, and the taps hang off the leaves.
set leaves [lsort -integer -index 0 [lmap iterm $pairs {list [lindex [pin_center $iterm] 0] $iterm}]]

# Each call returns pairs of leaf pin and the net that reaches it
proc grow {input x_from leaves name} {
  set xs [lmap leaf $leaves {lindex $leaf 0}]
  set x_node [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set net [trunk_line $input $x_from $x_node $name]
  if {[llength $leaves] == 1} {
    return [list [lindex $leaves 0 1] $net]
  }
  set half [expr {[llength $leaves] / 2}]
  return [concat [grow $net $x_node [lrange $leaves 0 [expr {$half - 1}]] "${name}_w"] \
    [grow $net $x_node [lrange $leaves $half end] "${name}_e"]]
}

lassign [pin_center [lindex [$root_port getBPins] 0]] port_x
set trunk_ends [grow $root_net $port_x $leaves clock_trunk]

# Taps
# Each leaf drives a tap for its partition, one for the delay-line memory
# below it if there is one, and one for the strip's registers nearest to it
# in x. clock_balance.tcl sets the arrival at every tap once the register
# trees exist.
set ::leaf_x [lmap leaf $leaves {lindex $leaf 0}]
proc nearest_leaf {x} {
  set best 0
  for {set index 1} {$index < [llength $::leaf_x]} {incr index} {
    if {abs($x - [lindex $::leaf_x $index]) < abs($x - [lindex $::leaf_x $best])} {
      set best $index
    }
  }
  return $best
}
set register_groups [lrepeat [llength $leaves] {}]
foreach iterm $registers {
  set index [nearest_leaf [lindex [pin_center $iterm] 0]]
  lset register_groups $index [concat [lindex $register_groups $index] [list $iterm]]
}
set memory_groups [lrepeat [llength $leaves] {}]
foreach iterm $memory_pins {
  set index [nearest_leaf [lindex [pin_center $iterm] 0]]
  lset memory_groups $index [concat [lindex $memory_groups $index] [list $iterm]]
}

proc move_sinks {sinks net} {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

proc mean_location {sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [pin_center $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

set register_taps {}
set names {a b c d}
foreach {pair_pin leaf_net} $trunk_ends index {0 1 2 3} {
  set letter [lindex $names $index]

  # Partition: a tap just below its clock pin, in the strip's top row
  lassign [pin_center $pair_pin] x
  set tap [new_buffer $pair_tap_master clock_tap_pair_$letter $x [expr {$strip_top - [ord::microns_to_dbu 2]}]]
  [$tap findITerm A] connect $leaf_net
  set net [new_net clock_tap_pair_$letter]
  [$tap findITerm X] connect $net
  move_sinks [list $pair_pin] $net

  # Delay-line memory: a tap above its clock pins, in the lowest logic row
  set sinks [lindex $memory_groups $index]
  if {[llength $sinks]} {
    lassign [mean_location $sinks] x y
    set tap [new_buffer $tap_master clock_tap_memory_$letter $x [expr {$band_bottom + [ord::microns_to_dbu 2]}]]
    [$tap findITerm A] connect $leaf_net
    set net [new_net clock_tap_memory_$letter]
    [$tap findITerm X] connect $net
    move_sinks $sinks $net
  }

  # Registers: a tap at their centre, whose net the tree builder takes
  set sinks [lindex $register_groups $index]
  if {[llength $sinks]} {
    lassign [mean_location $sinks] x y
    set tap [new_buffer $tap_master clock_tap_registers_$letter $x $y]
    [$tap findITerm A] connect $leaf_net
    set net [new_net clock_tap_registers_$letter]
    [$tap findITerm X] connect $net
    move_sinks $sinks $net
    lappend register_taps $tap
  }
}

utl::info FLW 973 "core_clk trunk: [llength $leaves] leaves, [llength $registers] registers, [llength $memory_pins] memory pins"

# Tree builder on the register taps and apb_pclk only
# Without -clk_nets the tree builder would buffer the trunk again. CTS_ARGS
# replaces the flow's flags, so the fanout limit of 8 and the buffer
# distance are given again.
set clock_nets [lmap tap $register_taps {[[$tap findITerm X] getNet] getName}]
lappend clock_nets [[[$block findBTerm apb_pclk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets $clock_nets]
