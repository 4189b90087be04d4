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

# Cells, places and pin connections before the edits
set block [ord::get_db_block]
proc instance_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [instance_state $inst]
}

# The clock tree stays as built: the memories' early branch, the fanout
# splits and the far sinks are made in the tree stage, and the ECO only
# sizes leaf buffers of flops for setup (below). Each round repairs timing
# alone. An electrical repair here buffered long nets with cells
# sized on wire-load estimates, since its new nets have no extracted
# parasitics (EST-0027), and after routing one such buf_1 drove 14 loads at
# 1.56 ns of slew into a clock-gate enable, -0.68 ns on sign-off's
# extraction (first try of run P15). Sign-off holds the Liberty's 2.5 ns
# slew limit, which the routed partition meets with 1.1 ns at most.

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Memory input pins. The macro's Liberty limits the slew at its inputs to
# 0.5952 ns, below the flow's 0.6 ns, and the echo tables' address fanout
# buffers (buf_1 with eight loads) reached 0.5953 ns on sign-off's
# extraction (run P15). Each driver of a memory input whose slew at the
# slow corner exceeds 0.50 ns takes the next drive strength of its own cell
# family, until every such pin is below it or its driver is the family's
# largest.
set memory_pin_slew 0.50
proc memory_input_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}
proc next_drive {cell} {
    if {![regexp {^(.*)_([0-9]+)$} $cell -> family size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach lib_cell [get_lib_cells ${family}_*] {
        set other [string range [get_name $lib_cell] [string length ${family}_] end]
        if {[string is digit -strict $other] && $other > $size && ($best eq "" || $other < $best_size)} {
            set best [get_name $lib_cell]
            set best_size $other
        }
    }
    return $best
}
set memory_pins [memory_input_pins]
set upsized 0
for {set pass 0} {$pass < 4} {incr pass} {
    set drivers {}
    foreach pin $memory_pins {
        if {[get_property $pin slew_max] <= $memory_pin_slew} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        if {[lsearch -exact $drivers [get_full_name $cell]] < 0} {
            lappend drivers [get_full_name $cell]
        }
    }
    set sized 0
    foreach name $drivers {
        set cell [get_cells $name]
        set larger [next_drive [get_property $cell ref_name]]
        if {$larger ne ""} {
            replace_cell $cell $larger
            incr sized
        }
    }
    incr upsized $sized
    if {$sized == 0} {
        break
    }
}
set worst 0.0
foreach pin $memory_pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
utl::info FLW 983 "$upsized memory input drivers upsized, worst memory input slew [format %.4f $worst] ns"

# Setup at the slow corner and hold at the fast one, on sign-off's own
# extraction of the routed database. Setup repair sizes cells only. Its
# buffer moves build their trees from the global routes, and one routed
# net's route reached only one of its two loads there (RSZ-0074 on
# u_echo/_3080_ in run P15). Its pin swaps leave the swapped nets'
# extracted parasitics on pins they no longer reach, and read too fast: in
# run P15 the second round's three swaps repaired -0.173 ns to +0.057 ns by
# its own reckoning and gave -0.115 ns on sign-off's extraction of the
# routed result. A resized cell keeps its nets and their parasitics, and
# the margin covers the reroute of its moved neighbours.
set setup_margin 0.10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose \
    -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning

# Setup left by sizing, taken up in the capture clock's tree. The echo
# tables' write data are the carry chain of a 32-bit adder in nand3_1 and
# o21ai_1 stages, which the library has in no larger size. In run P15 the
# ones that missed had their launch flop on a far-sink buffer, 0.32 ns
# after the registers' mean, and their capture flops on the write gate's
# subtree, 0.15 ns before it; sizing alone left -0.078 ns of -0.158 ns. A
# buffer of the tree with only flops below it drives them a step later when
# it is one drive strength smaller. The buffers on the endpoint's clock path
# are tried from its leaf up to the first cell that is not a buffer. Each
# step is kept only if the endpoint gains, no flop below the buffer has
# less than 0.06 ns of hold at the fast corner or less setup as a launch
# than the endpoint then has, the slew at their clock pins stays within
# 0.15 ns at the slow corner, and the design's worst slack does not drop;
# otherwise the buffer takes its size back.
set leaf_hold_floor 0.06
set leaf_slew_limit 0.15
proc is_tree_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return NULL
}
# Buffers on the clock path of an endpoint's flop, leaf first
proc clock_buffers {endpoint} {
    set inst [sta::sta_to_db_inst [$endpoint instance]]
    set buffers {}
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        return $buffers
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
            set net [$iterm getNet]
        }
    }
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_tree_buffer $driver]} {
            break
        }
        lappend buffers $driver
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                set net [$iterm getNet]
            }
        }
    }
    return $buffers
}
# Clock pins below a tree buffer, or {} if anything but a flop is there
proc subtree_flops {buffer} {
    set pins {}
    set nets [list [output_net $buffer]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            return {}
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_tree_buffer $inst]} {
                lappend nets [output_net $inst]
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
                lappend pins $iterm
            } else {
                return {}
            }
        }
    }
    return $pins
}
# Worst hold and worst setup as a launch of the flops at these clock pins,
# and the worst slew at the pins
proc flops_state {iterms} {
    set hold 1e9
    set launch 1e9
    set slew 0.0
    foreach iterm $iterms {
        set name [[$iterm getInst] getName]
        set slew [expr {max($slew, [get_property [get_pins $name/[[$iterm getMTerm] getName]] slew_max])}]
        set cell [get_cells $name]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set value [get_property $pin slack_min]
            if {$value ne "" && $value < $hold} {
                set hold $value
            }
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set value [get_property $pin slack_max]
            if {$value ne "" && $value < $launch} {
                set launch $value
            }
        }
    }
    return [list $hold $launch $slew]
}
proc previous_drive {cell} {
    if {![regexp {^(.*)_([0-9]+)$} $cell -> family size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach lib_cell [get_lib_cells ${family}_*] {
        set other [string range [get_name $lib_cell] [string length ${family}_] end]
        if {[string is digit -strict $other] && $other < $size && ($best eq "" || $other > $best_size)} {
            set best [get_name $lib_cell]
            set best_size $other
        }
    }
    return $best
}
proc worst_setup_ns {} {
    return [expr {[sta::worst_slack_cmd max] * 1e9}]
}
set skewed 0
for {set pass 0} {$pass < 4} {incr pass} {
    set endpoints {}
    foreach path [sta::find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max [expr {$setup_margin * 1e-9}]] {
        lappend endpoints [$path pin]
    }
    set changed_pass 0
    foreach endpoint $endpoints {
        foreach buffer [clock_buffers $endpoint] {
            set flops [subtree_flops $buffer]
            if {![llength $flops]} {
                break
            }
            while {[get_property $endpoint slack_max] < $setup_margin} {
                set smaller [previous_drive [[$buffer getMaster] getName]]
                if {$smaller eq ""} {
                    break
                }
                set start_slack [get_property $endpoint slack_max]
                set design_slack [worst_setup_ns]
                set original [[$buffer getMaster] getName]
                replace_cell [get_cells [$buffer getName]] $smaller
                lassign [flops_state $flops] hold launch slew
                set new_slack [get_property $endpoint slack_max]
                set step [format "%s (%d flops): %s to %s, %s %.3f to %.3f ns, hold %.3f ns, launch %.3f ns, slew %.3f ns" \
                              [$buffer getName] [llength $flops] $original $smaller [get_full_name $endpoint] \
                              $start_slack $new_slack $hold $launch $slew]
                if {$new_slack > $start_slack && $hold >= $leaf_hold_floor && $launch >= $new_slack
                    && $slew <= $leaf_slew_limit && [worst_setup_ns] >= min($design_slack, $new_slack)} {
                    utl::info FLW 984 "kept $step"
                    incr skewed
                    incr changed_pass
                } else {
                    utl::info FLW 986 "taken back $step"
                    replace_cell [get_cells [$buffer getName]] $original
                    break
                }
            }
        }
    }
    if {$changed_pass == 0} {
        break
    }
}
utl::info FLW 985 "$skewed clock tree buffer steps for setup"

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

# Nets whose pins moved, changed or were swapped lose their wires and are
# routed again. A pin swap alone leaves the wires ending on the old pins,
# and the layout then keeps the old connection.
set rerouted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [instance_state $inst]} {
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
