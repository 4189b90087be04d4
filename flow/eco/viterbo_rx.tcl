# Electrical ECO on the routed top level

foreach name {LAYOUT_DB ECO_DB SDC_FILE SLOW_LIB_FILES FAST_LIB_FILES SLOW_SPEF FAST_SPEF
              PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER FASTROUTE_TCL FILL_CELLS REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "viterbo_rx.tcl: $name is not set"
    }
}
foreach file [concat $::env(LAYOUT_DB) $::env(SDC_FILE) $::env(SLOW_SPEF) $::env(FAST_SPEF) \
                  $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) $::env(FASTROUTE_TCL)] {
    if {![file exists $file]} {
        error "viterbo_rx.tcl: no file $file"
    }
}
file mkdir $::env(REPORT_DIR)

# Both corners, with the memories' and partitions' views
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
# The top flow's wire and via values (flow/viterbo_rx/layer_rc.tcl) for the
# estimate of new and changed nets
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Parasitics
# Sign-off writes its SPEF with | between hierarchy levels, the flow with /.
proc read_extraction {} {
    foreach corner {slow fast} {
        set spef $::env([string toupper $corner]_SPEF)
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        read_spef -corner $corner $spef
    }
    sta::set_path_divider /
}
read_extraction

# A SPEF from another database leaves loaded nets without parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set missing {}
foreach line [split $unannotated \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} {
        continue
    }
    set pins [[$pin net] pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            lappend missing $name
            break
        }
    }
    $pins finish
}
if {[llength $missing]} {
    error "viterbo_rx.tcl: [llength $missing] loaded nets have no parasitics in the SPEF, first [lindex $missing 0]"
}

# Sign-off's extraction puts more on a net than the flow's, so every driver
# is held to 85% of its Liberty max_capacitance.
set cap_ratio 0.85

# The worst pin of a net against its capacitance limit at a corner, as
# {pin load limit}, or nothing for a net without a limit
proc cap_check {net corner} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -verbose -net $net -scenes $corner -digits 6
    set text [sta::redirect_string_end]
    if {![regexp {Pin (\S+)} $text -> pin]
            || ![regexp {(?n)^max capacitance[ \t]+([0-9.eE+-]+)} $text -> limit]
            || ![regexp {(?n)^capacitance[ \t]+([0-9.eE+-]+)} $text -> load]} {
        return {}
    }
    return [list $pin [sta::capacitance_ui_sta $load] [sta::capacitance_ui_sta $limit]]
}

# Every driver over the ratio at either corner, as {ratio pin corner load limit}
proc crowded_drivers {} {
    set found {}
    foreach db_net [[ord::get_db_block] getNets] {
        if {[$db_net getSigType] in {POWER GROUND}} {
            continue
        }
        set net [sta::find_net [$db_net getName]]
        if {$net eq "NULL"} {
            continue
        }
        set worst {}
        foreach corner {slow fast} {
            set check [cap_check $net $corner]
            if {$check eq ""} {
                continue
            }
            lassign $check pin load limit
            set ratio [expr {$load / $limit}]
            if {$ratio > $::cap_ratio && ($worst eq "" || $ratio > [lindex $worst 0])} {
                set worst [list $ratio $pin $corner $load $limit]
            }
        }
        if {$worst ne ""} {
            lappend found $worst
        }
    }
    return [lsort -real -decreasing -index 0 $found]
}

proc report_state {label} {
    puts "ECO $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_fanout -max_slew -max_capacitance -violators
    foreach entry [crowded_drivers] {
        lassign $entry ratio pin corner load limit
        puts [format "over %.0f%%: %s %.2f fF of %.2f fF (%.1f%%) at %s" [expr {$::cap_ratio * 100}] \
                  $pin [expr {$load * 1e15}] [expr {$limit * 1e15}] [expr {$ratio * 100}] $corner]
    }
}
report_state before

# Cells, places and connections before the edits
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
array set connections {}
foreach net [$block getNets] {
    set connections([$net getName]) [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Standard cells near their limit
# Each is sized up within its family until it is under the ratio. The
# wires stay as routed, so the extraction still holds for their nets. One
# that is still over at its family's largest size is buffered below.
set dont_use {}
if {[info exists ::env(DONT_USE_CELLS)]} {
    set dont_use $::env(DONT_USE_CELLS)
}
set resized 0
foreach entry [crowded_drivers] {
    lassign $entry ratio pin_name corner
    set pin [sta::find_pin $pin_name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set db_net [[sta::sta_to_db_pin $pin] getNet]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[$db_net getSigType] eq "CLOCK" || [$inst isDoNotTouch]
            || ![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
        utl::warn FLW 952 "$pin_name ($master) is on a clock net, fixed or of one size, and stays as it is"
        continue
    }
    set stronger {}
    foreach cell [lsort -unique [lmap cell [get_lib_cells -quiet ${family}_*] {get_name $cell}]] {
        if {![regexp "^${family}_(\[0-9\]+)\$" $cell -> size] || $size <= $drive} {
            continue
        }
        set usable 1
        foreach pattern $dont_use {
            if {[string match $pattern $cell]} {
                set usable 0
            }
        }
        if {$usable} {
            lappend stronger [list $size $cell]
        }
    }
    set net [sta::find_net [$db_net getName]]
    set new_ratio $ratio
    foreach candidate [lsort -integer -index 0 $stronger] {
        $inst swapMaster [[ord::get_db] findMaster [lindex $candidate 1]]
        set new_ratio 0
        foreach check_corner {slow fast} {
            lassign [cap_check $net $check_corner] check_pin load limit
            set new_ratio [expr {max($new_ratio, $load / $limit)}]
        }
        if {$new_ratio <= $cap_ratio} {
            break
        }
    }
    if {[[$inst getMaster] getName] ne $master} {
        utl::info FLW 953 [format "%s: %.1f%% of its limit at the %s corner, %s now %s at %.1f%%" \
                              $pin_name [expr {$ratio * 100}] $corner $master [[$inst getMaster] getName] \
                              [expr {$new_ratio * 100}]]
        incr resized
    }
}

# New and changed nets take the placement estimate, and the others keep the
# extraction, which is read again over the estimate. The size changes above
# came outside the resizer, which would otherwise stop (EST-0104).
estimate_parasitics -placement
read_extraction

# Macro outputs near their limit
# A macro output can't be resized, so it gets a buffer right beside its pin,
# just outside the macro's nearest edge, and the buffer drives the long wire.
# So does a standard cell that sizing left over the ratio. A buf_4 loads the
# pin little and can drive the whole wire.
set pin_buffer sg13g2_buf_4
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set buffered {}
foreach entry [crowded_drivers] {
    lassign $entry ratio pin_name corner
    set pin [sta::find_pin $pin_name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [sta::sta_to_db_pin $pin]
    set db_net [$iterm getNet]
    if {[$db_net getSigType] eq "CLOCK" || [$inst isDoNotTouch]} {
        continue
    }
    set net [sta::find_net [$db_net getName]]
    set loads {}
    set diodes 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set load [$pins next]
        if {[$load is_load]} {
            lappend loads $load
            if {![$load is_top_level_port]
                    && [[sta::sta_to_db_inst [$load instance]] getMaster] eq $diode_master} {
                incr diodes
            }
        }
    }
    $pins finish

    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
        set macro_box [$inst getBBox]
        set gap [ord::microns_to_dbu 1]
        set edges [list \
            [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $gap}] $y] \
            [list [expr {[$macro_box xMax] - $x}] [expr {[$macro_box xMax] + $gap}] $y] \
            [list [expr {$y - [$macro_box yMin]}] $x [expr {[$macro_box yMin] - $gap}]] \
            [list [expr {[$macro_box yMax] - $y}] $x [expr {[$macro_box yMax] + $gap}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

    set net_option {}
    if {[llength $loads] > 1} {
        set net_option [list -net $net]
    }
    insert_buffer -buffer_cell $pin_buffer {*}$net_option -load_pins $loads \
        -location $location -buffer_name eco_cap_ -net_name eco_cap_net_
    lappend buffered [list $db_net $x $y $diodes]
    utl::info FLW 954 [format "%s: %.1f%% of its limit at the %s corner, buffered at (%.2f, %.2f)" \
                          $pin_name [expr {$ratio * 100}] $corner {*}$location]
}
utl::info FLW 955 "$resized drivers sized up, [llength $buffered] buffered"

# The scan enable tree's cells stay dont_touch from placement on. Here
# repair may work around them, since an antenna diode on a leaf net reads as
# a ninth load (RSZ-3006 on a dont_touch load otherwise).
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Electrical limits with the same margin, then setup at the slow corner and
# hold at the fast one. The hold margin covers flat timing across both
# levels, which counts the port budgets from the mean clock arrival of every
# register, the partitions' included, and read hold at pcs_tx_symbol[1]
# 0.096 ns tighter than the top's own sign-off (-0.044 against +0.052 ns,
# run T12).
# Setup repair swaps no pins: a swap leaves the swapped nets' extracted
# parasitics on pins they no longer reach, and reads too fast (the
# partition's second ECO round of run P15).
repair_design -cap_margin [expr {round((1 - $cap_ratio) * 100)}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose -skip_pin_swap
repair_timing -hold -hold_margin 0.15 -verbose
report_state repaired

# A partition's abstract has no antenna values, so a buffer that a
# partition output now drives gets a diode beside its input, as the
# partition's other loads have. It is placed after the repair, which would
# stop on a cell made outside the resizer.
set count 0
foreach entry $buffered {
    lassign $entry db_net x y diodes
    if {$diodes} {
        set diode [odb::dbInst_create $block $diode_master eco_cap_diode_[incr count]]
        [$diode findITerm A] connect $db_net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
    }
}

# Only new and resized cells move in legalization, and every other cell
# keeps its placement status.
set changed {}
array set status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
        set status($name) [$inst getPlacementStatus]
        if {$status($name) ni {FIRM LOCKED COVER}} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach name [array names status] {
    [$block findInst $name] setPlacementStatus $status($name)
}
check_placement
utl::info FLW 956 "[llength $changed] cells added or resized"

# Nets whose pins moved, changed or were joined to others lose their wires
# and are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)]
            && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists connections($name)]
            || $connections($name) ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
        lappend touched $net
    }
}
set rerouted 0
foreach net [lsort -unique $touched] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
utl::info FLW 957 "$rerouted wires removed for rerouting"

# The router takes its layers from fastroute.tcl's set_routing_layers.
# The upper levels of the clock trees carry the tree builder's non-default
# rule (twice the spacing). In routing, the router tapers such a net to the
# default width and spacing at its pins; read back from the database, the
# tapered pieces are held to the rule's spacing. On the top of run T13 the
# router therefore read 22 markers on its own routed database before any
# edit (20 on Metal1 between clock-tap buffer pins and the cells' supply
# shapes, 2 on Metal2 between a clock net and a signal wire), which sign-off's
# drc does not find, and its last iterations did not end on them. With the
# rule taken off its 16 nets, the router read the same database with no
# marker. The ECO edits no clock net, so the rule comes off every net for
# the routing, which then checks the kept clock wires against the default
# rules, and goes back on before the database is written.
set ndr_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ndr_nets [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
utl::info FLW 959 "non-default rule taken off [llength $ndr_nets] nets for the routing"

# The routing calls take the router's own iterations and no other option,
# as the flow's routing stage does. On run T14's ECO edits (22 hold buffers)
# they read 136, 24 and 14 markers, and the iteration on tiles around the
# guides ended at 0. With -save_guide_updates and -clean_patches added, that
# iteration ran for more than 30 minutes without output on T13's ECO edits,
# and calls stopped after three iterations, with the marked nets routed
# again in between, went 14, 22, 22, 26 markers on T14's. Should markers
# be left, the signal nets of those markers lose their wires and are routed
# again from their global routes, up to five times, and any marker left
# after that fails the ECO. Clock nets keep theirs.
set route_options [list -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1]
# Markers of the last call: {count} {their signal nets}
proc route_markers {} {
    set report [open $::env(REPORT_DIR)/eco_drc.rpt]
    set text [read $report]
    close $report
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set name [string map {\\ {}} $name]
        if {$name ni {VDD VSS} && [lsearch -exact $nets $name] < 0} {
            lappend nets $name
        }
    }
    return [list [regexp -all -line {^violation type:} $text] $nets]
}
proc route_clean {route_options label} {
    detailed_route {*}$route_options
    for {set round 1} {1} {incr round} {
        lassign [route_markers] markers nets
        if {$markers == 0 || $round > 5} {
            return $markers
        }
        global_route -start_incremental
        set removed 0
        foreach name $nets {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr removed
            }
        }
        utl::info FLW 958 "$label, round $round: $markers markers, $removed of [llength $nets] nets routed again"
        global_route -end_incremental
        detailed_route {*}$route_options
    }
}
global_route -end_incremental
if {$rerouted == 0 && [llength $changed] == 0} {
    utl::info FLW 960 "no cell and no net changed, no routing"
    set markers 0
} else {
    set markers [route_clean $route_options "ECO routing"]
    # Antennas of the rerouted nets
    for {set round 0} {$round < 3 && $markers == 0 && [check_antennas]} {incr round} {
        repair_antennas
        set markers [route_clean $route_options "antenna repair $round"]
    }
}
foreach entry $ndr_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_DB)

if {$markers} {
    error "viterbo_rx.tcl: $markers routing markers left, see $::env(REPORT_DIR)/eco_drc.rpt"
}
if {[check_antennas]} {
    error "viterbo_rx.tcl: antenna violations left after three rounds of repair"
}

# Slack and loads on the kit's extraction, written after the database
# because extraction drops the router's patches
if {[info exists ::env(RCX_RULES)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(REPORT_DIR) eco.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    report_state after
}
