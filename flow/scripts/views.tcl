# Timing view of a block at one corner, and its abstract

foreach name {LAYOUT_DB SDC_FILE LIB_FILES PLATFORM_DIR VIEW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views.tcl: $name is not set"
    }
}
foreach file [concat $::env(LAYOUT_DB) $::env(SDC_FILE) $::env(LIB_FILES)] {
    if {![file exists $file]} {
        error "views.tcl: no file $file"
    }
}

# A placed database gives views for a top placed with ideal clocks, a routed
# one views with the built tree and the extracted parasitics.
set stage [scan [file tail $::env(LAYOUT_DB)] %d]
if {$stage >= 4 && $stage < 6} {
    error "views.tcl: views come from a placed or a final database, not [file tail $::env(LAYOUT_DB)]"
}
if {$stage >= 6 && (![info exists ::env(SPEF)] || ![file exists $::env(SPEF)])} {
    error "views.tcl: a final database needs its extracted parasitics in SPEF"
}

foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_db $::env(LAYOUT_DB)

# Functional constraints
# With scan_mode free, rst_n reaches every reset pin through the bypass and
# the view gives it a setup arc of several nanoseconds. The top is timed in
# functional mode through these arcs.
set ::env(SIGNOFF_MODE) func
# scan_en keeps its arcs, which the top times in shift mode.
set ::scan_enable_free 1

# write_timing_model counts the clock port's driving cell into every arc, so
# set_driving_cell reaches only the other inputs here.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set free [all_inputs -no_clocks]
    set ports [lmap port [lindex $args end] {
        expr {$port in $free ? $port : [continue]}
    }]
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
if {$stage >= 6} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

if {$stage >= 6} {
    read_spef $::env(SPEF)
    set_propagated_clock [all_clocks]
    # The clock's source latency stays out of the view; its insertion is the
    # tree's.
    set_clock_latency -source 0 [all_clocks]
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -resistance 0 -capacitance 0
    estimate_parasitics -placement

    # Ideal clock
    # Every arc of the view is timed against the ideal clock, but the clock
    # pin's insertion is written as if the clock were propagated, here through
    # the unbuffered clock net and the clock gates (6 to 12 ns at the slow
    # corner). The top takes that insertion off every capture at the block. The
    # undriven port, the clock nets without wire parasitics and the clock gates
    # at zero delay make it zero, as the other arcs assume.
    set gates 0
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "output" || ![sta::is_clock $pin]} {
            continue
        }
        foreach input [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $input direction] eq "input" && [sta::is_clock $input]} {
                set_assigned_delay -cell -from $input -to $pin 0.0
                incr gates
            }
        }
    }
    utl::info FLW 960 "$gates clock arcs of cells set to zero delay"

    # A cell that the loop above misses would put its delay back into the view.
    with_output_to_variable latency {
        report_clock_latency -include_internal_latency -digits 4
    }
    set totals [regexp -all -inline -line {^\s*(\S+)\s+(\S+) latency$} $latency]
    if {![llength $totals]} {
        error "views.tcl: no clock latency in the report:\n$latency"
    }
    foreach {line early late} $totals {
        if {$early != 0 || $late != 0} {
            error "views.tcl: the clock reaches registers after $early to $late ns, not at its ideal edge"
        }
    }
}

write_timing_model $::env(VIEW)
if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
