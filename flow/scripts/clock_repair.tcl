# Clock buffers over the fanout limit, and far clock sinks

# The tree builder can leave a buffer over Liberty's fanout limit of 8: the
# root of the top's small apb_pclk tree had 16 loads and the partition's
# gated roots 32. Such a buffer's loads go behind new buffers of its own
# kind, in groups by location, so that every load gains the same stage.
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

# Far clock sinks
# Sign-off holds clock-pin slew to 0.15 ns at the typical corner, on its own
# extraction, which reads long leaf wires slower than the placement estimate.
# Where CLOCK_FAR_SLEW is set, the sinks above it at the slow corner get a
# buffer of their own, placed at their centre.
if {[info exists ::env(CLOCK_FAR_SLEW)]} {
  estimate_parasitics -placement
  set far_split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} continue
    set pins {}
    foreach pin [get_pins -of_objects $sta_net] {
      if {[get_property $pin direction] eq "input"
          && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::env(CLOCK_FAR_SLEW)} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} continue
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set count [llength $pins]
    set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    insert_buffer -buffer_cell $::env(CLOCK_FAR_BUFFER) -net $sta_net -load_pins $pins \
      -location $location -buffer_name clock_far_$far_split -net_name clock_far_$far_split
    utl::info FLW 977 "[$net getName]: $count far clock sinks on a buffer of their own"
    incr far_split
  }
}
