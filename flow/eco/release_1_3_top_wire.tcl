# Long-net buffer ECO on the routed release 1.3 top
#
# After the top's ECO round two delay-line read paths missed setup on
# sign-off's extraction (run Y2S). The read mux's nor2_2 and a21oi_2 gates
# sit between the two delay-line memories and each drives a net of about
# 500 um, at a slew near 0.9 ns. The resizer does not buffer a net whose
# parasitics come from SPEF, so here every path below SETUP_TARGET_NS at the
# slow corner is walked, and each data driver on it whose output slew is above
# SLEW_FLOOR_NS gets a BUFFER_CELL beside it that takes over all its loads.
# Only the new buffers are placed, every other cell stays where it is, and
# only the treated nets and the new ones are routed again.
#
#   LAYOUT_DB ECO_DB SDC_FILES SLOW_LIB_FILES FAST_LIB_FILES SLOW_SPEF FAST_SPEF
#   PLATFORM_DIR FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPORT_DIR
#   [SETUP_TARGET_NS SLEW_FLOOR_NS BUFFER_CELL]

foreach name {LAYOUT_DB ECO_DB SDC_FILES SLOW_LIB_FILES FAST_LIB_FILES SLOW_SPEF FAST_SPEF
              PLATFORM_DIR FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "release_1_3_top_wire.tcl: $name is not set"
    }
}
foreach file [concat $::env(LAYOUT_DB) $::env(SDC_FILES) $::env(SLOW_SPEF) $::env(FAST_SPEF) \
                  $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    if {![file exists $file]} {
        error "release_1_3_top_wire.tcl: no file $file"
    }
}
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set setup_target [setting SETUP_TARGET_NS 0.05]
set slew_floor [setting SLEW_FLOOR_NS 0.5]
set buffer_cell [setting BUFFER_CELL sg13g2_buf_8]
file mkdir $::env(REPORT_DIR)

define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
}
read_db $::env(LAYOUT_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach file $::env(SDC_FILES) {
    read_sdc $file
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
set block [ord::get_db_block]

# Slow data drivers on the failing paths
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max [expr {$setup_target * 1e-9}]]
utl::info FLW 981 "[llength $ends] setup endpoints below [format %.3f $setup_target] ns"
set drivers {}
foreach end $ends {
    # The path's pins run from the endpoint back to the launch's clock pin.
    foreach pin [[$end path] pins] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && [get_property $pin is_register_clock]} {
            break
        }
        if {$direction ne "output"} {
            continue
        }
        set slew [get_property $pin slew_max]
        set name [get_full_name $pin]
        if {$slew > $slew_floor && [lsearch -exact $drivers $name] < 0} {
            lappend drivers $name
            utl::info FLW 982 [format "%s drives at %.3f ns slew on a path to %s (%.4f ns)" $name $slew \
                [get_full_name [$end pin]] [get_property [$end pin] slack_max]]
        }
    }
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        $inst setPlacementStatus LOCKED
    }
}
set added {}
foreach name $drivers {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set at [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads \
        -location $at -buffer_name wire_buffer -net_name wire_buffer]
    [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
    lappend added [get_full_name $buffer]
    utl::info FLW 983 "$name: [llength $loads] loads behind [get_full_name $buffer]"
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# The treated nets and the new buffers' nets
foreach name $added {
    foreach iterm [[sta::sta_to_db_inst [get_cells $name]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/wire_drc.rpt \
    -save_guide_updates -clean_patches -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORT_DIR)/wire_drc.rpt \
        -save_guide_updates -clean_patches -verbose 1
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement
utl::info FLW 984 "[llength $added] buffers added: $added"
write_db $::env(ECO_DB)
