# Clock root stage of the release 1.2 partition on its routed database
#   PROBE=1: one corner loaded, prints the delay that trial stages add
#   else:    puts ROOT_CELL beside the clock port, in front of the root
#            loads, and routes it

foreach name {LAYOUT_DB SDC_FILE LIB_FILES SPEF PLATFORM_DIR CLOCK_PORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "low_power_clock.tcl: $name is not set"
    }
}
foreach file [concat $::env(LAYOUT_DB) $::env(SDC_FILE) $::env(SPEF) $::env(LIB_FILES)] {
    if {![file exists $file]} {
        error "low_power_clock.tcl: no file $file"
    }
}

foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

# Root loads of the clock port
# Every branch of the tree, the memories' too, hangs below these pins, so a
# stage in front of them moves every flop and memory clock by one delay and
# leaves the timing inside the partition as it is.
set block [ord::get_db_block]
set port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set root_pins {}
set root_x 0
set root_y 0
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_pins [get_pins [$iterm getName]]
        set box [[$iterm getInst] getBBox]
        set root_x [expr {$root_x + ([$box xMin] + [$box xMax]) / 2}]
        set root_y [expr {$root_y + ([$box yMin] + [$box yMax]) / 2}]
    }
}
set count [llength $root_pins]
if {$count == 0} {
    error "low_power_clock.tcl: the clock port drives no cell"
}
set root_location [list [ord::dbu_to_microns [expr {$root_x / $count}]] \
                        [ord::dbu_to_microns [expr {$root_y / $count}]]]
utl::info FLW 960 "$count root loads of [$port_net getName] near $root_location"

proc root_arrival {} {
    set total 0.0
    foreach pin $::root_pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $::root_pins]}]
}

# Delay of each candidate stage
# Trial stages are measured on the placement estimate alone, before and
# after, since a wire that changes its loads loses its extracted
# parasitics, and are taken out again. ROOT_PORT_CELL, where given, goes
# beside the clock port and drives the port's run to the root; each of
# ROOT_CELLS goes beside the root loads.
proc port_location {} {
    set box [[[ord::get_db_block] findBTerm $::env(CLOCK_PORT)] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [expr {[ord::dbu_to_microns [$box yMax]] + 20}]]
}
if {[info exists ::env(PROBE)] && $::env(PROBE)} {
    estimate_parasitics -placement
    set before [root_arrival]
    set port_stage ""
    set root_net [get_nets [$port_net getName]]
    if {[info exists ::env(ROOT_PORT_CELL)] && $::env(ROOT_PORT_CELL) ne ""} {
        set port_stage [insert_buffer -buffer_cell $::env(ROOT_PORT_CELL) -net $root_net \
            -load_pins $root_pins -location [port_location] \
            -buffer_name clock_port_trial -net_name clock_port_trial]
        set root_net [get_nets clock_port_trial]
        set root_pins [lmap pin $root_pins {get_pins [get_full_name $pin]}]
        estimate_parasitics -placement
        puts [format "ROOT_STAGE %s %s - %.4f" $::env(CORNER) $::env(ROOT_PORT_CELL) [expr {[root_arrival] - $before}]]
    }
    foreach cell $::env(ROOT_CELLS) {
        set stage [insert_buffer -buffer_cell $cell -net $root_net \
            -load_pins $root_pins -location $root_location \
            -buffer_name clock_root_trial -net_name clock_root_trial]
        set root_pins [lmap pin $root_pins {get_pins [get_full_name $pin]}]
        estimate_parasitics -placement
        puts [format "ROOT_STAGE %s %s %s %.4f" $::env(CORNER) \
            [expr {$port_stage eq "" ? "-" : $::env(ROOT_PORT_CELL)}] $cell [expr {[root_arrival] - $before}]]
        remove_buffers [get_full_name $stage]
        set root_pins [lmap pin $root_pins {get_pins [get_full_name $pin]}]
    }
    exit
}

# The chosen stage, placed beside the port and routed
foreach name {ECO_DB ROOT_CELL FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "low_power_clock.tcl: $name is not set"
    }
}
file mkdir $::env(REPORT_DIR)
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        $inst setPlacementStatus LOCKED
    }
}
set stage [insert_buffer -buffer_cell $::env(ROOT_CELL) -net [get_nets [$port_net getName]] \
    -load_pins $root_pins -location [port_location] \
    -buffer_name clock_root_delay -net_name clock_root_delay]
set stage [$block findInst [get_full_name $stage]]
[[$stage findITerm X] getNet] setSigType CLOCK
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
utl::info FLW 961 "[$stage getName] ($::env(ROOT_CELL)) drives $count root loads"

foreach net [list $port_net [[$stage findITerm X] getNet]] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/root_drc.rpt \
    -save_guide_updates -clean_patches -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORT_DIR)/root_drc.rpt \
        -save_guide_updates -clean_patches -verbose 1
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement
write_db $::env(ECO_DB)
