# Fill cells only where there is logic: takes out each run of abutting fill
# cells that lies farther than `reach` um along its row from every other
# standard cell of that row, if the run is at least `gap` um wide. The kit's
# cells carry their own well and substrate ties, so a run of fill far from
# any logic ties nothing that needs it; but its ties and diffusion make most
# of the front-end and latch-up work of the kit's decks.
#
# Neighbouring rows share a rail, and their wells and ties reach across it.
# Where one row's cells end and the other's begin again less than `align` um
# further on, a cut shrinks until the two meet: two sites apart, the NWells
# of the two rows stand 0.48 um apart, under the kit's 0.62 um (NW.b).
# Sourced inside a procedure by the ECO scripts: the proc is global.

proc ::trim_fill {fill_masters reach gap {align 5}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set near [expr {round($reach * $dbu)}]
    set wide [expr {round($gap * $dbu)}]
    set close [expr {round($align * $dbu)}]

    # fill cells by row (their lower edge), and the boxes of the other cells
    set logic {}
    set fill_count 0
    array set by_row {}
    array set row_top {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$master getName] in $fill_masters} {
            lappend by_row([$box yMin]) [list [$box xMin] [$box xMax] $inst]
            set row_top([$box yMin]) [$box yMax]
            incr fill_count
        } else {
            lappend logic [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$fill_count == 0 || [llength $logic] == 0} {
        error "trim_fill: $fill_count fill cells and [llength $logic] other cells; nothing to judge"
    }

    # The runs to cut in each row, as intervals {from to}
    array set cuts {}
    foreach y [array names by_row] {
        set cells [lsort -integer -index 0 $by_row($y)]
        set zones {}
        foreach box $logic {
            lassign $box x0 y0 x1 y1
            if {$y0 < $row_top($y) && $y1 > $y} {
                lappend zones [list [expr {$x0 - $near}] [expr {$x1 + $near}]]
            }
        }
        set zones [lsort -integer -index 0 $zones]
        set at 0
        set run_start ""
        set run_end ""
        set cuts($y) {}
        foreach cell [concat $cells [list {{} {} {}}]] {
            lassign $cell x0 x1 inst
            set keep 1
            if {$inst ne ""} {
                while {$at < [llength $zones] && [lindex $zones $at 1] <= $x0} {
                    incr at
                }
                set keep [expr {$at < [llength $zones] && [lindex $zones $at 0] < $x1}]
            }
            # a run ends at a kept cell, at a break between fill cells, or at
            # the row's end
            if {$run_start ne "" && ($keep || $x0 != $run_end)} {
                lappend cuts($y) [list $run_start $run_end]
                set run_start ""
            }
            if {!$keep} {
                if {$run_start eq ""} {
                    set run_start $x0
                }
                set run_end $x1
            }
        }
    }

    # Where a row's cells end and a neighbouring row's begin again less than
    # `align` um further on, a cut shrinks until they meet. Rows end too at
    # the macros' halos and the core's edge; those spans do not move.
    array set spans {}
    foreach y [array names by_row] {
        set taken {}
        foreach cell $by_row($y) {
            lappend taken [lrange $cell 0 1]
        }
        foreach box $logic {
            lassign $box x0 y0 x1 y1
            if {$y0 < $row_top($y) && $y1 > $y} {
                lappend taken [list $x0 $x1]
            }
        }
        set spans($y) {}
        set last -1000000000
        foreach piece [lsort -integer -index 0 $taken] {
            lassign $piece x0 x1
            if {$x0 > $last} {
                lappend spans($y) [list $last $x0 0]
            }
            set last [expr {max($last, $x1)}]
        }
        lappend spans($y) [list $last 1000000000 0]
        foreach cut $cuts($y) {
            lappend spans($y) [list {*}$cut 1]
        }
    }
    set rows [lsort -integer [array names by_row]]
    set moved 1
    set rounds 0
    while {$moved} {
        set moved 0
        incr rounds
        if {$rounds > 100} {
            error "trim_fill: the cut ends of neighbouring rows did not settle in 100 rounds"
        }
        foreach y $rows {
            set above $row_top($y)
            if {![info exists spans($above)]} {
                continue
            }
            set mine {}
            foreach span $spans($y) {
                lassign $span a b cut_a
                set theirs {}
                foreach other $spans($above) {
                    lassign $other c d cut_c
                    # this row's cells end at a, the other's begin again at d
                    if {$c <= $a && $d > $a && $d - $a < $close && ($cut_a || $cut_c)} {
                        if {$cut_c} {
                            set d $a
                        } else {
                            set a $d
                        }
                        set moved 1
                    }
                    # the other's cells end at c, this row's begin again at b
                    if {$a <= $c && $b > $c && $b - $c < $close && ($cut_a || $cut_c)} {
                        if {$cut_c} {
                            set c $b
                        } else {
                            set b $c
                        }
                        set moved 1
                    }
                    if {!$cut_c || $d - $c >= $wide} {
                        lappend theirs [list $c $d $cut_c]
                    }
                }
                set spans($above) $theirs
                if {!$cut_a || $b - $a >= $wide} {
                    lappend mine [list $a $b $cut_a]
                }
            }
            set spans($y) $mine
        }
    }
    foreach y $rows {
        set cuts($y) {}
        foreach span $spans($y) {
            if {[lindex $span 2]} {
                lappend cuts($y) [lrange $span 0 1]
            }
        }
    }

    # Take out the fill cells that lie wholly inside a cut
    set removed 0
    set runs 0
    foreach y $rows {
        incr runs [llength $cuts($y)]
        foreach cell $by_row($y) {
            lassign $cell x0 x1 inst
            foreach cut $cuts($y) {
                lassign $cut a b
                if {$x0 >= $a && $x1 <= $b} {
                    odb::dbInst_destroy $inst
                    incr removed
                    break
                }
            }
        }
    }
    utl::info FLW 990 "fill: $removed of $fill_count fill cells taken out in $runs runs farther than $reach um from the cells of their rows, ends aligned in $rounds rounds"
    return $removed
}
