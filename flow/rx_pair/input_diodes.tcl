# An antenna diode on every input of the partition

# The abstract that the top reads has no antenna values, so the top's router
# can't see the gate area behind a partition input, and a long top wire that
# reaches it on a lower metal than its driver breaks the antenna rule in the
# merged layout unseen. A diode beside the input's first cell protects each
# input whatever the top routes. Sourced before global routing.

# Scan enable nets released, since ODB refuses new pins on a dont_touch
# net. The tree's cells stay dont_touch.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getName] eq "scan_en" || [string match scan_enable_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    error "input_diodes.tcl: no sg13g2_antennanp in the library"
}
set block [ord::get_db_block]
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        error "input_diodes.tcl: input [$bterm getName] reaches no cell"
    }
    # Beside the first cell on the net: the port buffer
    set near [[lindex $iterms 0] getInst]
    set name "input_diode_[incr count]"
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[$near getLocation]
    $diode setPlacementStatus PLACED
}
global_connect
detailed_placement
check_placement
utl::info FLW 961 "$count antenna diodes on the partition's inputs"
