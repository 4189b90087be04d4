# A copy of a top database with one floorplan fault, which the top floorplan check must refuse

foreach name {LAYOUT_DB BAD_DB BAD_CASE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "top_floorplan_bad.tcl: $name is not set"
    }
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "top_floorplan_bad.tcl: no instance $name"
    }
    return $inst
}

switch $::env(BAD_CASE) {
    order {
        # Pair A and pair B change places, so pair A stands east of pair B.
        set pair_a [find_inst u_pair_a]
        set pair_b [find_inst u_pair_b]
        set location_a [$pair_a getLocation]
        set location_b [$pair_b getLocation]
        foreach inst [list $pair_a $pair_b] location [list $location_b $location_a] {
            $inst setPlacementStatus PLACED
            $inst setLocation {*}$location
            $inst setPlacementStatus FIRM
        }
    }
    port {
        # pcs_rx_valid moves from the east edge to the west edge at the same height.
        set bterm [$block findBTerm pcs_rx_valid]
        if {$bterm eq "NULL"} {
            error "top_floorplan_bad.tcl: no port pcs_rx_valid"
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set height [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        place_pin -pin_name pcs_rx_valid -layer Metal3 -location [list 0 $height] -pin_size {0.8 0.3} \
            -force_to_die_boundary
    }
    memory {
        # The first delay-line memory is turned back to R0 on the same outline,
        # so its pins face south.
        set rotated 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rx_pair"} {
                set before [$inst getBBox]
                set x [$before xMin]
                set y [$before yMin]
                $inst setPlacementStatus PLACED
                $inst setOrient R0
                lassign [$inst getLocation] origin_x origin_y
                set after [$inst getBBox]
                $inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
                $inst setPlacementStatus FIRM
                set rotated 1
                break
            }
        }
        if {!$rotated} {
            error "top_floorplan_bad.tcl: no delay-line memory"
        }
    }
    default {
        error "top_floorplan_bad.tcl: BAD_CASE must be order, port or memory, not '$::env(BAD_CASE)'"
    }
}

write_db $::env(BAD_DB)
