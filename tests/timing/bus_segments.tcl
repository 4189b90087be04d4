# Delay of every bus-station segment of the routed top, one corner

foreach name {LAYOUT_DB LIB_FILES SDC_FILE SPEF REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "bus_segments.tcl: $name is not set"
    }
}
foreach file [concat $::env(LAYOUT_DB) $::env(SDC_FILE) $::env(SPEF) $::env(LIB_FILES)] {
    if {![file exists $file]} {
        error "bus_segments.tcl: no file $file"
    }
}

foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_db $::env(LAYOUT_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Scan shift paths leave every station too; only the functional ones count
set_false_path -to [get_pins -hierarchical */SCD]
set_false_path -to [get_ports {scan_out[*]}]

# One path into and one out of each station, written as JSON for the table
file mkdir $::env(REPORT_DIR)
set stations 0
foreach pair {a b c d} {
    foreach bus {sample symbol request far_echo error decision rdata} {
        set cells [get_cells -hierarchical u_station_${pair}_${bus}/*]
        if {![llength $cells]} {
            error "bus_segments.tcl: no registers in u_station_${pair}_${bus}"
        }
        set data_pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
        set clock_pins [get_pins -of_objects $cells -filter "lib_pin_name == CLK"]
        # JSON reports reach only a file, never a Tcl variable
        report_checks -to $data_pins -path_delay max -group_path_count 1 -format json \
            > $::env(REPORT_DIR)/${pair}_${bus}_into.json
        report_checks -from $clock_pins -path_delay max -group_path_count 1 -format json \
            > $::env(REPORT_DIR)/${pair}_${bus}_out_of.json
        incr stations
    }
}
utl::info FLW 970 "$stations stations reported"
