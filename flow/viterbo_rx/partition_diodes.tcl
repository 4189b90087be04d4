# An antenna diode beside every top gate that a partition output drives

# The partition's abstract has no antenna values, so the router can't see
# that a long top wire from a partition output ends on a gate, and the merged
# layout breaks the antenna rule unseen. The partition protects its own
# inputs. Sourced before global routing.

# Scan enable nets released, since ODB refuses new pins on a dont_touch
# net. The tree's cells stay dont_touch.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getName] eq "scan_en" || [string match scan_enable_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  utl::error FLW 960 "no sg13g2_antennanp in the library"
}
set block [ord::get_db_block]
set count 0
foreach pair [$block getInsts] {
  if {[[$pair getMaster] getName] ne "rx_pair"} continue
  foreach output [$pair getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set gate [$load getInst]
      if {[[$gate getMaster] isBlock]} continue
      set diode [odb::dbInst_create $block $diode_master "partition_diode_[incr count]"]
      [$diode findITerm A] connect $net
      $diode setLocation {*}[$gate getLocation]
      $diode setPlacementStatus PLACED
    }
  }
}
if {!$count} {
  utl::error FLW 961 "no partition output reaches a top gate"
}
global_connect
detailed_placement
check_placement
utl::info FLW 962 "$count antenna diodes at the partitions' outputs"
