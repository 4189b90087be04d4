# Placement regions released, then the top's scan chains stitched by location

source [file join [file dirname [info script]] regions_release.tcl]

# The stitcher of the flow numbers its chains from 0 and would take the
# partitions' scan ports, so the top stitches its own chains here. Each
# entry of TOP_SCAN_CHAINS names a clock port and the bit of scan_in and
# scan_out that the chain uses. The chains are not recorded in the
# database's scan section, because Tcl can't name a chain there and
# write_def stops on one without a name.
set block [ord::get_db_block]
set ::scan_block $block

# The clock port behind a clock pin, through buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      return ""
    }
    set net "NULL"
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        set net [$other getNet]
      }
    }
  }
  return ""
}

# The net behind an input port, past its port buffer. The flow buffered the
# ports before the chains existed, so an unread scan_in port gets its buffer
# here.
proc port_source {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 982 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  if {[llength $loads]} {
    return $net
  }
  set suffix [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $::scan_block [[ord::get_db] findMaster sg13g2_buf_2] "${suffix}_buffer"]
  set buffered [odb::dbNet_create $::scan_block "${suffix}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMax]
  $buffer setPlacementStatus PLACED
  return $buffered
}

# Connects the last flop of a chain to its scan_out port, through the flow's
# port buffer or a new one. The tie cell that held the port low in the RTL is
# dropped.
proc connect_scan_out {name net} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 983 "no port $name"
  }
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master]} {
      set input [$inst findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      drop_ties $tie_net
      $input connect $net
      return
    }
    if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
      utl::error FLW 984 "$name is driven by [$inst getName] ($master), not by a tie cell"
    }
  }
  # A tied port got no buffer from the flow, so it gets one here.
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $::scan_block [[ord::get_db] findMaster sg13g2_buf_2] "[string map {[ _ ] {}} $name]_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMax]
  $buffer setPlacementStatus PLACED
}

# Removes tie cells left without a load on a net, and the net once empty
proc drop_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      lappend ties $inst
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    return
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order of one chain: out along the lower half of its cells and back along
# the upper half, so that both ends are at the side nearer its ports.
proc chain_order {cells port_x} {
  set placed [lmap inst $cells {concat [location $inst] [list $inst]}]
  set ys [lsort -integer [lmap entry $placed {lindex $entry 1}]]
  set median [lindex $ys [expr {[llength $ys] / 2}]]
  set xs [lsort -integer [lmap entry $placed {lindex $entry 0}]]
  set from_east [expr {$port_x >= ([lindex $xs 0] + [lindex $xs end]) / 2}]
  set lower {}
  set upper {}
  foreach entry $placed {
    if {[lindex $entry 1] < $median} {
      lappend lower $entry
    } else {
      lappend upper $entry
    }
  }
  set out [expr {$from_east ? "-decreasing" : "-increasing"}]
  set back [expr {$from_east ? "-increasing" : "-decreasing"}]
  return [lmap entry [concat [lsort -integer $out -index 0 $lower] [lsort -integer $back -index 0 $upper]] {
    lindex $entry 2
  }]
}

# Scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    utl::error FLW 985 "no clock port found behind [$inst getName]"
  }
  dict lappend domains $port $inst
}

# Chains of each clock, split west to east into equal runs
set chains {}
foreach entry $::env(TOP_SCAN_CHAINS) {
  lassign [split $entry :] port bit
  dict lappend chains $port $bit
}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $chains]]} {
  utl::error FLW 986 "scan flops on clocks [dict keys $domains], chains planned on [dict keys $chains]"
}

set scan_enable [port_source scan_en]
set stitched 0
dict for {port bits} $chains {
  set cells [lsort -integer -index 0 [lmap inst [dict get $domains $port] {concat [location $inst] [list $inst]}]]
  set count [llength $cells]
  set runs [llength $bits]
  for {set run 0} {$run < $runs} {incr run} {
    set bit [lindex $bits $run]
    set first [expr {$count * $run / $runs}]
    set last [expr {$count * ($run + 1) / $runs - 1}]
    set members [lmap entry [lrange $cells $first $last] {lindex $entry 2}]

    set scan_in_net [port_source "scan_in\[$bit\]"]
    set port_x [lindex [location [lindex $members 0]] 0]
    set bpin [lindex [[$block findBTerm "scan_in\[$bit\]"] getBPins] 0]
    if {$bpin ne "NULL"} {
      set port_x [expr {([[$bpin getBBox] xMin] + [[$bpin getBBox] xMax]) / 2}]
    }
    set order [chain_order $members $port_x]

    set previous $scan_in_net
    foreach inst $order {
      foreach {pin net} [list SCD $previous SCE $scan_enable] {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          $iterm disconnect
          drop_ties $old
        }
        $iterm connect $net
      }
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${bit}_[incr stitched]"]
        $output connect $previous
      }
    }
    connect_scan_out "scan_out\[$bit\]" $previous

    utl::info FLW 987 "chain $bit on $port: [llength $order] flops"
  }
}

# Scan enable tree
source [file join [file dirname [info script]] .. scripts scan_enable_tree.tcl]
