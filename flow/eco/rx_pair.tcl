# Timing and fanout ECO on the routed partition

foreach name {LAYOUT_DB ECO_DB SDC_FILE SLOW_LIB_FILES FAST_LIB_FILES SLOW_SPEF FAST_SPEF
              PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "rx_pair.tcl: $name is not set"
    }
}
foreach file [concat $::env(LAYOUT_DB) $::env(SDC_FILE) $::env(SLOW_SPEF) $::env(FAST_SPEF) \
                  $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    if {![file exists $file]} {
        error "rx_pair.tcl: no file $file"
    }
}
file mkdir $::env(REPORT_DIR)

# Both corners, with the extracted parasitics of each
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
set_dont_use {sg13g2_decap* sg13g2_fill* sg13g2_antennanp sg13g2_lgcp* sg13g2_sdf* sg13g2_dl*}

proc report_state {label} {
    puts "ECO $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_fanout -max_slew -max_capacitance -violators
}
report_state before

# Cells and places before the edits
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The second round (ECO_TIMING_ONLY) repairs timing alone. The clock and
# electrical edits of the first round, run again on its result, moved
# clock arrivals and buffered long nets on estimates that sign-off's
# extraction read 0.5 ns slower (run P12).
set structural [expr {![info exists ::env(ECO_TIMING_ONLY)]}]

if {$structural} {
    # The tree builder balanced the memories against the register tree with
    # chains of delay buffers, which clock them 0.5 to 0.7 ns after the flops at
    # the slow corner. That costs the read paths their setup and forced hold
    # delay cells onto the write data. The chain of single-load delay buffers
    # right above each memory's leaf buffer is taken out, so the memories are
    # clocked about 0.4 ns before the flops, as the top taps its own memories.
    # The macro tree's root buffer stays.
    proc single_load_driver {iterm} {
        set net [$iterm getNet]
        set driver ""
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } elseif {[$pin isInputSignal]} {
                incr loads
            }
        }
        return [list $driver $loads]
    }

    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend memories $inst
        }
    }
    set chain {}
    foreach memory $memories {
        foreach clock_pin {A_CLK B_CLK} {
            set iterm [$memory findITerm $clock_pin]
            set leaf 1
            while {1} {
                lassign [single_load_driver $iterm] driver loads
                if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_buf_16"} {
                    break
                }
                if {[string match *delaybuf_* [$driver getName]] && $loads == 1} {
                    if {[$driver getName] ni $chain} {
                        lappend chain [$driver getName]
                    }
                } elseif {!$leaf} {
                    break
                }
                set leaf 0
                set iterm [$driver findITerm A]
            }
        }
    }
    # Their nets lose the wires first. Taking buffers out once incremental
    # global routing has started stops it (GRT-0703), and remove_buffers with a
    # name it can't match takes out every buffer, so the cells are passed found.
    set buffers {}
    foreach name $chain {
        set inst [$block findInst $name]
        foreach pin {A X} {
            set wire [[[$inst findITerm $pin] getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        lappend buffers {*}[get_cells $name]
    }
    if {[llength $buffers] != [llength $chain]} {
        error "rx_pair.tcl: found [llength $buffers] of [llength $chain] delay buffers"
    }
    if {[llength $buffers] > 0} {
        rsz::remove_buffers_cmd $buffers
    }
    utl::info FLW 983 "[llength $chain] delay buffers taken out of the memories' clock branches"
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

if {$structural} {
    # The flow's hold repair put delay cells on the memories' write data,
    # address and enables, on stems that also feed logic, against the late
    # memory clock. With the clock moved, each delay cell whose loads reach a
    # memory pin becomes a small buffer in the same place, which keeps the nets
    # as routed. Hold repair below puts back what is still needed.
    proc reaches_memory {inst depth} {
        set net [[$inst findITerm X] getNet]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set load [$pin getInst]
            set master [$load getMaster]
            if {[$master isBlock]} {
                return 1
            }
            if {$depth < 8 && [regexp {^sg13g2_(dlygate|buf_)} [$master getName]]
                    && [reaches_memory $load [expr {$depth + 1}]]} {
                return 1
            }
        }
        return 0
    }

    set small_buffer [[ord::get_db] findMaster sg13g2_buf_1]
    set swapped 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && [reaches_memory $inst 0]} {
            $inst swapMaster $small_buffer
            incr swapped
        }
    }
    utl::info FLW 984 "$swapped hold delay cells before memory pins made plain buffers"

    # Clock buffers past the library's fanout limit of 8 get a level of buffers,
    # eight loads each in order along x. The tree builder left two gated roots
    # with 32 loads, where no buffer spacing applied inside a compact group.
    set split 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= 8} {
            continue
        }
        set sta_net [sta::find_net [$net getName]]
        set ordered [lsort -command {apply {{a b} {
            expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
        }}} $loads]
        set group 0
        for {set first 0} {$first < [llength $ordered]} {incr first 8} {
            set members [lrange $ordered $first [expr {$first + 7}]]
            set pins {}
            foreach pin [get_pins -of_objects $sta_net] {
                if {[sta::sta_to_db_pin $pin] in $members} {
                    lappend pins $pin
                }
            }
            if {[llength $pins] != [llength $members]} {
                error "rx_pair.tcl: [$net getName]: found [llength $pins] of [llength $members] load pins"
            }
            set x 0
            set y 0
            foreach iterm $members {
                lassign [[$iterm getInst] getLocation] ix iy
                set x [expr {$x + $ix}]
                set y [expr {$y + $iy}]
            }
            set count [llength $members]
            set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
            insert_buffer -buffer_cell sg13g2_buf_16 -net $sta_net -load_pins $pins \
                -location $location -buffer_name eco_clksplit_${split}_$group -net_name eco_clksplit_${split}_$group
            incr group
        }
        utl::info FLW 980 "[$net getName]: [llength $loads] loads split over $group buffers"
        incr split
    }

    # Clock sinks at the far end of a long leaf wire. Sign-off holds clock slew
    # to 0.15 ns at the typical corner; 0.16 ns at the slow corner is about
    # 0.13 ns there. The far sinks of such a net get a buffer of their own.
    set far_split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set sta_net [sta::find_net [$net getName]]
        set pins {}
        foreach pin [get_pins -of_objects $sta_net] {
            if {[get_property $pin direction] eq "input"
                    && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 0.16} {
                lappend pins $pin
            }
        }
        if {[llength $pins] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] ix iy
            set x [expr {$x + $ix}]
            set y [expr {$y + $iy}]
        }
        set count [llength $pins]
        set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
        insert_buffer -buffer_cell sg13g2_buf_16 -net $sta_net -load_pins $pins \
            -location $location -buffer_name eco_clkfar_$far_split -net_name eco_clkfar_$far_split
        utl::info FLW 985 "[$net getName]: $count far clock sinks on a buffer of their own"
        incr far_split
    }
}

# Electrical limits, then setup at the slow corner and hold at the fast one,
# on sign-off's own extraction of the routed database
if {$structural} {
    repair_design
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
report_state repaired

# Only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
utl::info FLW 981 "[llength $changed] cells added or resized"

# Nets whose pins moved or changed lose their wires and are routed again
set rerouted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
utl::info FLW 982 "$rerouted wires removed for rerouting"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
    -save_guide_updates -clean_patches -verbose 1

# Antennas of the rerouted nets
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
        -save_guide_updates -clean_patches -verbose 1
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement
write_db $::env(ECO_DB)

# Slack on the kit's extraction, written after the database because
# extraction drops the router's patches
if {[info exists ::env(RCX_RULES)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    report_state after
}
