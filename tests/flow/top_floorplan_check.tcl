# Floorplan of the top level against the plan

if {![info exists ::env(LAYOUT_DB)] || $::env(LAYOUT_DB) eq ""} {
    error "top_floorplan_check.tcl: LAYOUT_DB is not set"
}
if {![file exists $::env(LAYOUT_DB)]} {
    error "top_floorplan_check.tcl: no database $::env(LAYOUT_DB)"
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "top_floorplan_check.tcl: $::env(LAYOUT_DB) holds no design"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "PASS $message"
}

proc microns {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}

# The specification's widest channel between partitions. The gap between the
# partition row and the strip is held to it as well.
set channel_limit 40.0
if {[info exists ::env(CHANNEL_LIMIT)]} {
    set channel_limit $::env(CHANNEL_LIMIT)
}
if {![string is double -strict $channel_limit]} {
    error "top_floorplan_check.tcl: CHANNEL_LIMIT must be a number, not '$channel_limit'"
}
set channel_limit_dbu [ord::microns_to_dbu $channel_limit]

# A pin counts as on its edge, or facing one, within this distance.
set pin_tolerance [ord::microns_to_dbu 1.0]

set rows [$block getRows]
if {![llength $rows]} {
    error "top_floorplan_check.tcl: the database has no rows"
}
set row_height [[[lindex $rows 0] getSite] getHeight]

# Partitions and delay-line memories
set pairs {}
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "rx_pair"} {
        lappend pairs $inst
    } elseif {[$master isBlock]} {
        lappend memories $inst
    }
}
set pair_names [lsort [lmap inst $pairs {$inst getName}]]
if {$pair_names ne {u_pair_a u_pair_b u_pair_c u_pair_d}} {
    error "top_floorplan_check.tcl: rx_pair instances are '$pair_names', not u_pair_a to u_pair_d"
}
if {[llength $memories] != 2} {
    error "top_floorplan_check.tcl: [llength $memories] macros besides the partitions, not the two delay-line memories"
}
foreach inst [concat $pairs $memories] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "top_floorplan_check.tcl: [$inst getName] is not placed"
    }
}

# Partition row along the north edge
set pairs [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pairs]
set row_bottom [[[lindex $pairs 0] getBBox] yMin]
set misplaced {}
foreach pair $pairs {
    set box [$pair getBBox]
    if {[$box yMin] != $row_bottom || [$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= $row_height} {
        lappend misplaced "[$pair getName] (y [microns [$box yMin]] to [microns [$box yMax]])"
    }
}
if {[llength $misplaced]} {
    fail "partitions not in one row against the core's north edge at [microns [$core yMax]] um: [join $misplaced {, }]"
} else {
    pass "partitions in one row along the north edge, y [microns $row_bottom] to [microns [[[lindex $pairs 0] getBBox] yMax]] um"
}

set order [lmap pair $pairs {$pair getName}]
if {$order ne {u_pair_a u_pair_b u_pair_c u_pair_d}} {
    fail "partition order west to east is $order"
} else {
    pass "partition order west to east is $order"
}

# Partition pins towards the strip
# Every partition must stand the same way up, so that one set of budgets
# holds in all four positions.
foreach pair $pairs {
    set box [$pair getBBox]
    set facing {}
    set signals 0
    foreach iterm [$pair getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr signals
        if {[[$iterm getBBox] yMin] - [$box yMin] > $pin_tolerance} {
            lappend facing [[$iterm getMTerm] getName]
        }
    }
    if {!$signals} {
        fail "[$pair getName] has no signal pins in the database"
    } elseif {[llength $facing] || [$pair getOrient] ne "R0"} {
        fail "[$pair getName] is [$pair getOrient] with [llength $facing] of $signals signal pins off its south edge, such as [join [lrange $facing 0 2] {, }]"
    } else {
        pass "[$pair getName] is R0 with its $signals signal pins on its south edge"
    }
}

# Channels between partitions
foreach west [lrange $pairs 0 end-1] east [lrange $pairs 1 end] {
    set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    set label "channel [$west getName] to [$east getName] [microns $channel] um"
    if {$channel < 0 || $channel > $channel_limit_dbu} {
        fail "$label, not 0 to $channel_limit um"
    } else {
        pass "$label, at most $channel_limit um"
    }
}

# Channel between each partition and the strip
# The strip's top under a partition is the highest row or memory below its
# lower edge within its width.
set strip_top [$core yMin]
foreach row $rows {
    set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
}
foreach pair $pairs {
    set box [$pair getBBox]
    set below ""
    foreach shape [concat [lmap row $rows {$row getBBox}] [lmap memory $memories {$memory getBBox}]] {
        if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax] || [$shape yMin] >= [$box yMin]} {
            continue
        }
        if {$below eq "" || [$shape yMax] > $below} {
            set below [$shape yMax]
        }
    }
    if {$below eq ""} {
        fail "no strip under [$pair getName]"
        continue
    }
    set channel [expr {[$box yMin] - $below}]
    set label "channel [$pair getName] to the strip [microns $channel] um (strip top [microns $below] um)"
    if {$channel < 0 || $channel > $channel_limit_dbu} {
        fail "$label, not 0 to $channel_limit um"
    } else {
        pass "$label, at most $channel_limit um"
    }
}

set covered 0
foreach row $rows {
    set row_box [$row getBBox]
    foreach pair $pairs {
        set box [$pair getBBox]
        if {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax]
            && [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
            incr covered
            break
        }
    }
}
if {$covered} {
    fail "$covered of [llength $rows] rows run under the partitions"
} else {
    pass "all [llength $rows] rows clear of the partitions"
}

# Delay-line memories
# MX turns the macro's pin edge to the north, towards the bus band and the
# partitions. Each memory stands against the core's south edge under pair B
# or pair C.
set under {}
foreach memory [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $memories] {
    set name [$memory getName]
    set box [$memory getBBox]

    set facing {}
    set signals 0
    foreach iterm [$memory getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr signals
        if {[$box yMax] - [[$iterm getBBox] yMax] > $pin_tolerance} {
            lappend facing [[$iterm getMTerm] getName]
        }
    }
    if {!$signals} {
        fail "$name has no signal pins in the database"
    } elseif {[llength $facing] || [$memory getOrient] ne "MX"} {
        fail "$name is [$memory getOrient] with [llength $facing] of $signals signal pins off its north edge, such as [join [lrange $facing 0 2] {, }]"
    } else {
        pass "$name is MX with its $signals signal pins on its north edge"
    }

    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set above "none"
    foreach pair $pairs {
        if {$center > [[$pair getBBox] xMin] && $center < [[$pair getBBox] xMax]} {
            set above [$pair getName]
        }
    }
    lappend under $above
    set place "$name at x [microns [$box xMin]] to [microns [$box xMax]] um, y [microns [$box yMin]] to [microns [$box yMax]] um, under $above"
    if {[$box yMin] < [$core yMin] || [$box yMin] - [$core yMin] >= $row_height || [$box yMax] > $strip_top} {
        fail "$place, not in the strip against the core's south edge at [microns [$core yMin]] um"
    } elseif {$above ni {u_pair_b u_pair_c}} {
        fail "$place, not under u_pair_b or u_pair_c"
    } else {
        pass "$place, in the strip against the south edge"
    }
}
if {[lsort $under] ne {u_pair_b u_pair_c}} {
    fail "delay-line memories under $under, not one under each of u_pair_b and u_pair_c"
} else {
    pass "delay-line memories side by side under u_pair_b and u_pair_c"
}

# Ports by edge
proc planned_edge {name} {
    foreach {edge patterns} {
        west {afe_* core_clk core_rst_n}
        east {pcs_*}
        south {apb_* scan_* test_mode}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return ""
}

proc pin_edge {box} {
    global die pin_tolerance
    if {[$box xMin] - [$die xMin] <= $pin_tolerance} {
        return west
    }
    if {[$die xMax] - [$box xMax] <= $pin_tolerance} {
        return east
    }
    if {[$box yMin] - [$die yMin] <= $pin_tolerance} {
        return south
    }
    if {[$die yMax] - [$box yMax] <= $pin_tolerance} {
        return north
    }
    return inside
}

foreach edge {west east south} {
    set count($edge) 0
    set wrong($edge) {}
    set blocked($edge) {}
}
set unplanned {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge [planned_edge $name]
    if {$edge eq ""} {
        lappend unplanned $name
        continue
    }
    incr count($edge)
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        set port_edge($name) "no pin"
        lappend wrong($edge) "$name (no pin)"
        continue
    }
    foreach bpin $pins {
        set box [$bpin getBBox]
        set actual [pin_edge $box]
        set port_edge($name) $actual
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
            lappend wrong($edge) "$name (not placed)"
        } elseif {$actual ne $edge} {
            lappend wrong($edge) "$name ($actual)"
        } elseif {$edge in {west east} && [$box yMax] > $strip_top} {
            # West and east pins stay beside the strip, where their registers are.
            lappend blocked($edge) "$name (y [microns [$box yMin]] um)"
        } elseif {$edge eq "south"} {
            # The memories stand against the south edge, so the south pins
            # belong in the gap between them, by the APB slave.
            foreach memory $memories {
                set memory_box [$memory getBBox]
                if {[$box xMax] > [$memory_box xMin] && [$box xMin] < [$memory_box xMax]} {
                    lappend blocked($edge) "$name (under [$memory getName])"
                }
            }
        }
    }
}

set where(west) "beside the strip, below [microns $strip_top] um"
set where(east) "beside the strip, below [microns $strip_top] um"
set where(south) "clear of the delay-line memories"
foreach edge {west east south} {
    if {!$count($edge)} {
        fail "no port planned for the $edge edge"
    } elseif {[llength $wrong($edge)]} {
        fail "[llength $wrong($edge)] of $count($edge) $edge ports off the $edge edge: [join [lrange $wrong($edge) 0 9] {, }]"
    } elseif {[llength $blocked($edge)]} {
        fail "[llength $blocked($edge)] of $count($edge) $edge ports not $where($edge): [join [lrange $blocked($edge) 0 9] {, }]"
    } else {
        pass "$count($edge) ports on the $edge edge, $where($edge)"
    }
}
if {[llength $unplanned]} {
    fail "[llength $unplanned] ports with no edge in the plan: [join [lrange $unplanned 0 9] {, }]"
} else {
    pass "every signal port has an edge in the plan"
}

# Clocks and resets
set entry {}
set misplaced {}
foreach {name edge} {core_clk west core_rst_n west apb_pclk south apb_presetn south} {
    if {![info exists port_edge($name)]} {
        lappend misplaced "$name (missing)"
    } elseif {$port_edge($name) ne $edge} {
        lappend misplaced "$name ($port_edge($name), not $edge)"
    } else {
        lappend entry "$name $edge"
    }
}
if {[llength $misplaced]} {
    fail "clock and reset ports misplaced: [join $misplaced {, }]"
} else {
    pass "clock and reset ports: [join $entry {, }]"
}

if {$failures} {
    puts "top floorplan check: $failures failed"
    exit 1
}
puts "top floorplan check: all passed"
