# Capture-clock delay ECO on the routed release 1.3 partition
#
# After the three timing rounds and the clock slew round, one echo table
# write-data flop of lane 0 missed setup by 0.028 ns on sign-off's
# extraction (run X1E): its data come through the 32-bit adder's carry
# chain in nand3_1 stages, which the library has in no larger size, from a
# forward-match flop whose clock comes 0.27 ns after the write gate's
# subtree. Here each flop whose setup slack at the slow corner is below
# SETUP_TARGET_NS takes a buffer of its own between its clock leaf and its
# clock pin, which captures its data one buffer delay later. A flop is
# treated only if its data keep HOLD_FLOOR_NS of hold at the fast corner
# and the paths it launches keep LAUNCH_FLOOR_NS of setup at the slow one,
# both before the buffer's delay is added; otherwise it is reported and
# left as it is, and sign-off judges the result. Only the new buffers are
# placed; every other cell stays where it is, and only the leaf nets of the
# treated flops and the new nets are routed again.
#
#   LAYOUT_DB ECO_DB SDC_FILES SLOW_LIB_FILES FAST_LIB_FILES SLOW_SPEF FAST_SPEF
#   PLATFORM_DIR FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPORT_DIR
#   [SETUP_TARGET_NS HOLD_FLOOR_NS LAUNCH_FLOOR_NS DELAY_CELL]

foreach name {LAYOUT_DB ECO_DB SDC_FILES SLOW_LIB_FILES FAST_LIB_FILES SLOW_SPEF FAST_SPEF
              PLATFORM_DIR FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "release_1_3_skew.tcl: $name is not set"
    }
}
foreach file [concat $::env(LAYOUT_DB) $::env(SDC_FILES) $::env(SLOW_SPEF) $::env(FAST_SPEF) \
                  $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    if {![file exists $file]} {
        error "release_1_3_skew.tcl: no file $file"
    }
}
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set setup_target [setting SETUP_TARGET_NS 0.05]
set hold_floor [setting HOLD_FLOOR_NS 0.15]
set launch_floor [setting LAUNCH_FLOOR_NS 0.5]
set delay_cell [setting DELAY_CELL sg13g2_buf_1]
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

# Setup endpoints below the target (the worst corner's slack, which is the
# slow corner's), their hold (the fast corner's), and the setup of the paths
# that each flop launches, read at its Q pin
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max [expr {$setup_target * 1e-9}]]
utl::info FLW 991 "[llength $ends] setup endpoints below [format %.3f $setup_target] ns"
set treated {}
foreach path $ends {
    set pin [$path pin]
    set pin_name [get_full_name $pin]
    set slack [get_property $pin slack_max]
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {![string match sg13g2_*df* [get_property $cell ref_name]] || [llength [get_pins -quiet $cell_name/CLK]] != 1
        || [llength [get_pins -quiet $cell_name/Q]] != 1} {
        utl::warn FLW 992 "$pin_name ([format %.4f $slack] ns) is no flop's data pin: left as it is"
        continue
    }
    set hold [get_property $pin slack_min]
    set launch [get_property [get_pins $cell_name/Q] slack_max]
    if {$hold < $hold_floor || $launch < $launch_floor} {
        utl::warn FLW 993 [format "%s (%.4f ns): hold %.4f ns, launch %.4f ns, below the floors: left as it is" \
            $pin_name $slack $hold $launch]
        continue
    }
    lappend treated [list $cell_name $slack $hold $launch]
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
foreach entry $treated {
    lassign $entry cell_name slack hold launch
    set clock_pin [get_pins $cell_name/CLK]
    set net [get_nets -of_objects $clock_pin]
    set inst [sta::sta_to_db_inst [get_cells $cell_name]]
    lassign [$inst getLocation] x y
    set at [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer [insert_buffer -buffer_cell $delay_cell -net $net -load_pins $clock_pin \
        -location $at -buffer_name clock_delay -net_name clock_delay]
    set buffer_inst [sta::sta_to_db_inst $buffer]
    [[$buffer_inst findITerm X] getNet] setSigType CLOCK
    $buffer_inst setPlacementStatus PLACED
    lappend added [get_full_name $buffer]
    utl::info FLW 994 [format "%s (setup %.4f ns, hold %.4f ns, launch %.4f ns): clock behind %s" \
        $cell_name $slack $hold $launch [get_full_name $buffer]]
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# The treated leaf nets and the new buffers' nets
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
detailed_route -output_drc $::env(REPORT_DIR)/skew_drc.rpt \
    -save_guide_updates -clean_patches -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORT_DIR)/skew_drc.rpt \
        -save_guide_updates -clean_patches -verbose 1
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement
utl::info FLW 995 "[llength $added] clock delay buffers added: $added"
write_db $::env(ECO_DB)
