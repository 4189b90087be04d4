# Fill cells only where there is logic: takes out each run of abutting fill
# cells that lies farther than `reach` um along its row from every other
# standard cell of that row, if the run is at least `gap` um wide. The kit's cells carry their own well and
# substrate ties, so a run of fill far from any logic ties nothing that needs
# it; but its ties and diffusion make most of the front-end and latch-up
# work of the kit's decks. Shapes within `reach` of logic stay as filled.
# Sourced inside a procedure by the ECO scripts: the proc is global.

proc ::trim_fill {fill_masters reach gap} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set near [expr {round($reach * $dbu)}]
    set wide [expr {round($gap * $dbu)}]

    # fill cells by row (their lower edge), and the boxes of the other cells
    set logic {}
    set fill_count 0
    array set by_row {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$master getName] in $fill_masters} {
            lappend by_row([$box yMin]) [list [$box xMin] [$box xMax] $inst]
            incr fill_count
        } else {
            lappend logic [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$fill_count == 0 || [llength $logic] == 0} {
        error "trim_fill: $fill_count fill cells and [llength $logic] other cells; nothing to judge"
    }

    set removed 0
    set runs 0
    foreach y [array names by_row] {
        set cells [lsort -integer -index 0 $by_row($y)]
        set top [[lindex [lindex $cells 0] 2] getBBox]
        set y_high [$top yMax]
        # the x ranges near the logic of this row, as sorted intervals
        set zones {}
        foreach box $logic {
            lassign $box x0 y0 x1 y1
            if {$y0 < $y_high && $y1 > $y} {
                lappend zones [list [expr {$x0 - $near}] [expr {$x1 + $near}]]
            }
        }
        set zones [lsort -integer -index 0 $zones]
        set at 0
        set run {}
        set run_end ""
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
            if {[llength $run] && ($keep || $x0 != $run_end)} {
                set first [[lindex $run 0] getBBox]
                if {$run_end - [$first xMin] >= $wide} {
                    foreach one $run {
                        odb::dbInst_destroy $one
                        incr removed
                    }
                    incr runs
                }
                set run {}
            }
            if {!$keep} {
                lappend run $inst
                set run_end $x1
            }
        }
    }
    utl::info FLW 990 "fill: $removed of $fill_count fill cells taken out in $runs runs farther than $reach um from the cells of their rows"
    return $removed
}
