# Placed-database check for CI: constraints, macros and supplies

# LAYOUT_DB is the placed database, SDC_FILE the constraints as committed,
# one file or several read in order (in the mode that SIGNOFF_MODE names),
# and SLOW_LIB_FILES the Liberty files of the slow corner, macros included.
foreach name {LAYOUT_DB SDC_FILE SLOW_LIB_FILES SIGNOFF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "placement_check.tcl: $name is not set"
    }
}
foreach file [concat $::env(LAYOUT_DB) $::env(SDC_FILE) $::env(SLOW_LIB_FILES)] {
    if {![file exists $file]} {
        error "placement_check.tcl: no file $file"
    }
}
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "PASS $message"
}

# Lines that a command printed, each one a fault
proc judge {what output} {
    set lines [lsearch -all -inline -not -exact [split $output "\n"] ""]
    if {[llength $lines]} {
        fail "$what: [llength $lines] lines"
        foreach line $lines {
            puts "    $line"
        }
    } else {
        pass $what
    }
}

foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
puts "mode $::env(SIGNOFF_MODE)"

# Constraints: every object found, every endpoint constrained
foreach file $::env(SDC_FILE) {
    tee -quiet -variable output [list read_sdc $file]
    judge "[file tail $file] read without a warning" $output
}
tee -quiet -variable output {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
judge "check_setup clean" $output

# Macros: placed, inside the core, on the grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "$name is not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
              || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    } elseif {$x % $grid || $y % $grid} {
        fail "$name origin ($x, $y) is off the $grid-unit grid"
    } else {
        pass "$name placed inside the core, on grid"
    }
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            incr overlaps
        }
    }
}
if {!$overlaps} {
    pass "[llength $macros] macros, none overlapping"
}

# Supplies: every supply pin on a supply net, and each net one connected
# grid with the macros' pins on it. Cells sit off their rows until
# legalization, so the grid check leaves them out (-floorplanning).
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            if {$open_pins < 10} {
                puts "    [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            }
            incr open_pins
        }
    }
}
if {$open_pins} {
    fail "$open_pins supply pins unconnected"
} else {
    pass "every supply pin connected"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[catch {tee -quiet -variable output [list check_power_grid -net $name -floorplanning]} message]} {
        fail "$name grid: $message"
        continue
    }
    set lines [lsearch -all -inline -not -exact [split $output "\n"] ""]
    if {$lines eq [list "\[INFO PSM-0040\] All shapes on net $name are connected."]} {
        pass "$name grid and macro pins connected"
    } else {
        judge "$name grid and macro pins connected" $output
    }
}

if {$failures} {
    puts "placement check ($::env(SIGNOFF_MODE)): $failures failed"
    exit 1
}
puts "placement check ($::env(SIGNOFF_MODE)): all passed"
