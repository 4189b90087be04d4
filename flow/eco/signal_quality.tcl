# Signal quality unit added to release 1.0's routed partition

foreach name {LAYOUT_DB ECO_DB SDC_FILE SLOW_LIB_FILES FAST_LIB_FILES SLOW_SPEF FAST_SPEF QUALITY_CELLS
              PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER FASTROUTE_TCL REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "signal_quality.tcl: $name is not set"
    }
}
foreach file [concat $::env(LAYOUT_DB) $::env(SDC_FILE) $::env(SLOW_SPEF) $::env(FAST_SPEF) $::env(QUALITY_CELLS) \
                  $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    if {![file exists $file]} {
        error "signal_quality.tcl: no file $file"
    }
}
file mkdir $::env(REPORT_DIR)

# Both corners, with sign-off's extraction of release 1.0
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
set_dont_use {sg13g2_decap* sg13g2_fill* sg13g2_antennanp sg13g2_lgcp* sg13g2_slgcp* sg13g2_sdf* sg13g2_dfrbp*
              sg13g2_dll* sg13g2_dlh* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_tie*}

proc report_state {label} {
    puts "ECO $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    puts "limit violations: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
    report_check_types -max_fanout -violators
}
report_state "release 1.0"

set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8

# Release 1.0 as read
# Fill cells go now and come back at the end. Every other cell keeps its
# master, place, orientation and status, which is checked before writing.
remove_fillers
array set release {}
array set release_touch {}
foreach inst [$block getInsts] {
    set release([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                      [$inst getPlacementStatus]]
    set release_touch([$inst getName]) [$inst isDoNotTouch]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
array set release_net {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set release_net([$net getName]) [net_pins $net]
    }
}
utl::info FLW 990 "[array size release] cells and [array size release_net] signal nets in release 1.0"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Common helpers
proc master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 991 "no master $name"
    }
    return $master
}
proc new_net {name {type SIGNAL}} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        utl::error FLW 992 "net $name exists already"
    }
    $net setSigType $type
    return $net
}
proc new_inst {master_name name} {
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 993 "cell $name exists already"
    }
    return $inst
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_point {iterm} {
    if {[[$iterm getInst] getPlacementStatus] eq "NONE"} {
        return ""
    }
    return [centre [$iterm getInst]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc place_at {inst point} {
    set master [$inst getMaster]
    set core [$::block getCoreArea]
    set x [expr {min(max([lindex $point 0] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([lindex $point 1] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]]
}
proc points_centre {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Groups of at most the fanout limit, by bisection across the longer side
proc bisect {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {([llength $items] + $limit - 1) / $limit}]
    set first [expr {[llength $items] * ($groups / 2) / $groups}]
    return [concat [bisect [lrange $sorted 0 $first-1] $limit] [bisect [lrange $sorted $first end] $limit]]
}

# Unit cells
# The 1.1 synthesis' cells with its instance names, ABC's buffers left out.
# Nets named @SIGNAL are the unit's inputs, joined to release 1.0's nets of
# the same signal once the cells are placed. Flops become scan flops, as
# scan_replace made them in release 1.0.
set unit_cells {}
set unit_flops {}
array set input_loads {}
array set input_source {}
set output_nets {}
proc unit_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [new_net $name]
    }
    return $net
}
proc quality_cell {name master_name pins} {
    if {$master_name eq "sg13g2_dfrbpq_1"} {
        set master_name sg13g2_sdfrbpq_1
    }
    set inst [new_inst $master_name $name]
    lappend ::unit_cells $inst
    if {[[$inst getMaster] isSequential]} {
        lappend ::unit_flops $inst
    }
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 994 "$master_name has no pin $pin"
        }
        if {[string index $net_name 0] eq "@"} {
            lappend ::input_loads([string range $net_name 1 end]) $iterm
        } else {
            $iterm connect [unit_net $net_name]
        }
    }
}
proc quality_input {name inst_name pin} {
    set ::input_source($name) [list $inst_name $pin]
}
proc quality_output {name net_name} {
    lappend ::output_nets $name
}
source $::env(QUALITY_CELLS)
utl::info FLW 995 "[llength $unit_cells] unit cells, [llength $unit_flops] of them flops"

# Release 1.0 net of each input signal: the net of that name, else the net
# of the cell that drives the signal in the 1.1 netlist
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
array set input_net {}
foreach name [lsort [array names input_loads]] {
    if {$name eq "clk"} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lassign $input_source($name) inst_name pin
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
            utl::error FLW 996 "no release 1.0 net for input $name (driver $inst_name $pin)"
        }
        set net [[$inst findITerm $pin] getNet]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        utl::error FLW 996 "release 1.0 net [$net getName] of input $name has no driver"
    }
    set input_net($name) $net
    utl::info FLW 997 "input $name: [llength $input_loads($name)] loads, net [$net getName] from [$driver getName]"
}

# Read data gates
# cfg_rdata takes the OR of release 1.0's read data and the unit's.
set read_gates {}
set fed_flops {}
foreach name $output_nets {
    if {![regexp {([0-9]+)} $name -> bit]} {
        utl::error FLW 998 "unit output $name has no bit index"
    }
    set flop [$block findInst "cfg_rdata\\\[$bit\\\]\$_DFF_PN0_"]
    if {$flop eq "NULL"} {
        utl::error FLW 998 "no cfg_rdata flop for bit $bit"
    }
    set data [$flop findITerm D]
    set release_data [$data getNet]
    set gate [new_inst sg13g2_or2_1 quality_read_or_$bit]
    set gated [new_net quality_read_or_${bit}_net]
    [$gate findITerm A] connect $release_data
    [$gate findITerm B] connect [$block findNet $name]
    [$gate findITerm X] connect $gated
    $data disconnect
    $data connect $gated
    place_at $gate [centre $flop]
    lappend read_gates $gate
    lappend fed_flops [$flop getName]
}
global_connect

# Fence of the unit
# The unit goes into one patch of rows, so that its multiplier's wires stay
# short. Left to the global placer it filled the whitespace of the channels
# between the memories, along some 1,000 um. The patch is the one nearest
# the sources of the unit's inputs (weighted by their loads) and the read
# data gates that release 1.0 leaves at least 80% free and that the unit
# brings to 40 to 55% of its rows. The read data gates count since the
# configuration reads go from the bottom edge through the unit and back
# within one cycle. We keep the patch this sparse because release 1.0's
# wires stay where they are: at 72% the router took the unit's nets on
# detours of up to ten times their length (0.14 pF on a 90 um hop).
set bin 10000
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set lines [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
array set row_area {}
array set used_area {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
        set row_area($i,$j) 0.0
        set used_area($i,$j) 0.0
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set j [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
    set height [expr {[$box dy] / 1e3}]
    for {set i [expr {([$box xMin] - [$core xMin]) / $bin}]} {$i < $columns} {incr i} {
        set left [expr {max([$box xMin], [$core xMin] + $i * $bin)}]
        set right [expr {min([$box xMax], [$core xMin] + ($i + 1) * $bin)}]
        if {$right <= $left} {
            break
        }
        set row_area($i,$j) [expr {$row_area($i,$j) + ($right - $left) / 1e3 * $height}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    lassign [centre $inst] x y
    set i [expr {min($columns - 1, ($x - [$core xMin]) / $bin)}]
    set j [expr {min($lines - 1, ($y - [$core yMin]) / $bin)}]
    set used_area($i,$j) [expr {$used_area($i,$j) + [$master getWidth] * [$master getHeight] / 1e6}]
}
array set row_sum {}
array set used_sum {}
for {set i 0} {$i <= $columns} {incr i} {
    set row_sum($i,0) 0.0
    set used_sum($i,0) 0.0
}
for {set j 0} {$j <= $lines} {incr j} {
    set row_sum(0,$j) 0.0
    set used_sum(0,$j) 0.0
}
for {set i 1} {$i <= $columns} {incr i} {
    for {set j 1} {$j <= $lines} {incr j} {
        set a [expr {$i - 1}]
        set b [expr {$j - 1}]
        set row_sum($i,$j) [expr {$row_area($a,$b) + $row_sum($a,$j) + $row_sum($i,$b) - $row_sum($a,$b)}]
        set used_sum($i,$j) [expr {$used_area($a,$b) + $used_sum($a,$j) + $used_sum($i,$b) - $used_sum($a,$b)}]
    }
}

# Repair buffers, taps and clock leaves add about 10% to the unit's area.
set unit_area 0.0
foreach inst $unit_cells {
    set master [$inst getMaster]
    set unit_area [expr {$unit_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set need [expr {$unit_area * 1.1}]
set weight 0
set target_x 0.0
set target_y 0.0
foreach name [array names input_net] {
    if {$name eq "reset_n"} {
        continue
    }
    set loads [llength $input_loads($name)]
    lassign [centre [net_driver $input_net($name)]] x y
    set target_x [expr {$target_x + $loads * $x}]
    set target_y [expr {$target_y + $loads * $y}]
    incr weight $loads
}
foreach gate $read_gates {
    lassign [centre $gate] x y
    set target_x [expr {$target_x + $x}]
    set target_y [expr {$target_y + $y}]
    incr weight
}
set target_x [expr {$target_x / $weight}]
set target_y [expr {$target_y / $weight}]
set fence ""
for {set width 12} {$width <= 40} {incr width 2} {
    for {set height [expr {max(12, $width / 2)}]} {$height <= min(40, 2 * $width)} {incr height 2} {
        set full [expr {$width * $height * $bin * $bin / 1e6}]
        for {set i 0} {$i + $width <= $columns} {incr i 2} {
            for {set j 0} {$j + $height <= $lines} {incr j 2} {
                set x [expr {[$core xMin] + ($i + $width / 2.0) * $bin}]
                set y [expr {[$core yMin] + ($j + $height / 2.0) * $bin}]
                set length [expr {abs($x - $target_x) + abs($y - $target_y)}]
                if {$fence ne "" && $length >= [lindex $fence 0]} {
                    continue
                }
                set k [expr {$i + $width}]
                set l [expr {$j + $height}]
                set rows [expr {$row_sum($k,$l) - $row_sum($i,$l) - $row_sum($k,$j) + $row_sum($i,$j)}]
                if {$rows < 0.95 * $full} {
                    continue
                }
                set used [expr {$used_sum($k,$l) - $used_sum($i,$l) - $used_sum($k,$j) + $used_sum($i,$j)}]
                set density [expr {($used + $need) / $rows}]
                if {$used <= 0.2 * $rows && $density >= 0.4 && $density <= 0.55} {
                    set fence [list $length $i $j $width $height $density $used]
                }
            }
        }
    }
}
if {$fence eq ""} {
    utl::error FLW 1014 "no patch of rows takes the unit"
}
lassign $fence length i j width height density used
set site [[lindex [$block getRows] 0] getSite]
set x_min [expr {[$core xMin] + $i * $bin}]
set y_min [expr {[$core yMin] + ($j * $bin + [$site getHeight] - 1) / [$site getHeight] * [$site getHeight]}]
set x_max [expr {min([$core xMax], [$core xMin] + ($i + $width) * $bin)}]
set y_max [expr {min([$core yMax], [$core yMin] + ($j + $height) * $bin / [$site getHeight] * [$site getHeight])}]
set fence_box [list $x_min $y_min $x_max $y_max]
utl::info FLW 1015 [format "fence %.1f %.1f %.1f %.1f um, %.0f um from the inputs' sources, unit %.0f um2, release 1.0 cells %.0f um2 in it, density %.2f" \
                        [expr {$x_min / 1e3}] [expr {$y_min / 1e3}] [expr {$x_max / 1e3}] [expr {$y_max / 1e3}] \
                        [expr {$length / 1e3}] $unit_area $used $density]
set fence_region [odb::dbRegion_create $block quality_fence]
$fence_region setRegionType EXCLUSIVE
odb::dbBox_create $fence_region {*}$fence_box
set fence_group [odb::dbGroup_create $fence_region quality_group]
foreach inst $unit_cells {
    $fence_group addInst $inst
}

# Placement of the unit
# The unit's inputs join their release 1.0 nets for the time being, so that
# the global placer pulls each part of the unit toward its sources and the
# read data gates. Release 1.0's cells and the read data gates are locked,
# and the unit is placed into the free sites of the fence. At a target
# density of 0.6 the unit spread over the whole fence (331 um by 211 um for
# 26,000 um2 of cells in run S17), and its deepest path crossed 230 um and
# back; at 0.75 it keeps to a smaller part of the fence.
foreach name [array names input_net] {
    foreach iterm $input_loads($name) {
        $iterm connect $input_net($name)
    }
}
proc lock_release {} {
    foreach inst [$::block getInsts] {
        if {[info exists ::release([$inst getName])]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_release {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[info exists ::release($name)]} {
            $inst setPlacementStatus [lindex $::release($name) 3]
        }
    }
}
lock_release
foreach gate $read_gates {
    $gate setPlacementStatus LOCKED
}
global_placement -density 0.75
foreach gate $read_gates {
    $gate setPlacementStatus PLACED
}
unlock_release

# Legalization
# Only new cells move. The fence goes once the unit is legal in it: the
# legalizer would push every later buffer and leaf that joins no group out
# of the fence, away from the cells it serves.
proc legalize {} {
    lock_release
    detailed_placement -max_displacement {400 200}
    unlock_release
}
legalize
odb::dbGroup_destroy $fence_group
odb::dbRegion_destroy $fence_region
foreach name [array names input_net] {
    foreach iterm $input_loads($name) {
        $iterm disconnect
    }
}

# Inputs
# The unit's loads of each input signal hang in groups of up to eight on
# tap buffers. Each tap sits beside the nearest pin of a net of that signal
# (its release 1.0 net or one behind its buffers) that has fanout to spare,
# so that release 1.0's nets gain one pin and a short stub each.
proc signal_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                set output [output_iterm [$iterm getInst]]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set point [pin_point $iterm]
        if {$point ne ""} {
            lappend points $point
        }
    }
    return $points
}
proc nearest {candidates target} {
    set best ""
    set index 0
    foreach candidate $candidates {
        lassign $candidate net spare points
        if {$spare > 0} {
            foreach point $points {
                set length [distance $point $target]
                if {$best eq "" || $length < [lindex $best 0]} {
                    set best [list $length $index $point]
                }
            }
        }
        incr index
    }
    return $best
}
proc tap_name {signal} {
    return [string trim [regsub -all {[^A-Za-z0-9]+} $signal _] _]
}
set tap_count 0
proc attach {signal root loads master_name} {
    set candidates {}
    foreach net [signal_nets $root] {
        set spare [expr {$::fanout_limit - [load_count $net]}]
        if {$spare > 0} {
            lappend candidates [list $net $spare [net_points $net]]
        }
    }
    set items [lmap iterm $loads {concat [pin_point $iterm] [list $iterm]}]
    set index 0
    foreach group [bisect $items $::fanout_limit] {
        set target [points_centre $group]
        set best [nearest $candidates $target]
        if {$best eq ""} {
            utl::error FLW 1000 "no net of $signal with fanout to spare"
        }
        lassign $best length which point
        set candidate [lindex $candidates $which]
        lset candidates $which 1 [expr {[lindex $candidate 1] - 1}]
        set name "quality_[tap_name $signal]_tap_[incr index]"
        set tap [new_inst $master_name $name]
        set net [new_net ${name}_net]
        [$tap findITerm A] connect [lindex $candidate 0]
        [$tap findITerm X] connect $net
        foreach item $group {
            [lindex $item 2] connect $net
        }
        place_at $tap $point
        incr ::tap_count
    }
}
foreach name [lsort [array names input_net]] {
    attach $name $input_net($name) $input_loads($name) sg13g2_buf_2
}

# Scan enable
# Scan flops without a chain yet; the taps hang on the scan enable tree.
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
    utl::error FLW 1001 "no port scan_en"
}
attach scan_en [$scan_port getNet] [lmap flop $unit_flops {$flop findITerm SCE}] sg13g2_buf_2

# Clock arrivals at the slow corner
proc clock_arrivals {flops} {
    set arrivals {}
    foreach flop $flops {
        set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            lappend arrivals $arrival
        }
    }
    return [lsort -real $arrivals]
}
set release_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists release([$inst getName])] && [$master isSequential] && ![$master isBlock]
        && [$inst findITerm CLK] ne "NULL"} {
        lappend release_flops $inst
    }
}

# Clock
# Each group of up to eight new flops gets a leaf buffer of its own, of
# release 1.0's leaf kind, on the nearest net of the ungated register tree
# that drives only leaf buffers and has fanout to spare. Release 1.0's leaf
# nets, the clock gates' trees and the memories' branch keep exactly their
# sinks.
proc drives_repeaters_only {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            if {![is_repeater [$iterm getInst]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}
set trunks {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst] && ![string match memory_clock* [$inst getName]]} {
            # the tree builder's dummy loads are buffers without an output net
            set output [[output_iterm $inst] getNet]
            if {$output eq "NULL"} {
                continue
            }
            lappend pending $output
            if {![drives_repeaters_only $output]} {
                lappend leaves $inst
            }
        }
    }
    if {[drives_repeaters_only $net] && [llength $leaves] && [load_count $net] < $fanout_limit} {
        set arrival 0.0
        foreach leaf $leaves {
            set arrival [expr {$arrival + [get_property [get_pins [$leaf getName]/X] arrival_max_rise]}]
        }
        lappend trunks [list $net [expr {$fanout_limit - [load_count $net]}] [net_points $net] \
                            [[[lindex $leaves 0] getMaster] getName] [expr {$arrival / [llength $leaves]}]]
    }
}
utl::info FLW 1002 "[llength $trunks] nets of the register tree drive leaf buffers and have fanout to spare"
# Each picosecond that a tree net's leaves lie off the goal counts as much
# as 2 um of distance. The goal is release 1.0's mean arrival, less what the
# groups placed so far lie above it on the average, so that the registers'
# mean arrival, which the port budgets count from, stays where it was.
set arrival_weight 2000.0
set arrival_offset 0.0
set release_arrivals [clock_arrivals $release_flops]
set release_mean [expr {[tcl::mathop::+ {*}$release_arrivals] / [llength $release_arrivals]}]
set clock_leaves {}
set items [lmap flop $unit_flops {concat [centre $flop] [list [$flop findITerm CLK]]}]
foreach group [bisect $items $fanout_limit] {
    set target [points_centre $group]
    set best ""
    set index 0
    set goal [expr {$release_mean - max(-0.05, min(0.05, $arrival_offset / [llength $group]))}]
    foreach trunk $trunks {
        lassign $trunk net spare points master arrival
        set late [expr {abs($arrival - $goal)}]
        if {$spare > 0} {
            foreach point $points {
                set cost [expr {[distance $point $target] / 1000.0 + $arrival_weight * $late}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $index [distance $point $target] $late]
                }
            }
        }
        incr index
    }
    if {$best eq ""} {
        utl::error FLW 1003 "no clock tree net with fanout to spare"
    }
    lassign $best cost which length late
    set trunk [lindex $trunks $which]
    set late [expr {[lindex $trunk 4] - $release_mean}]
    set arrival_offset [expr {$arrival_offset + $late * [llength $group]}]
    lset trunks $which 1 [expr {[lindex $trunk 1] - 1}]
    set name quality_clock_leaf_[expr {[llength $clock_leaves] + 1}]
    set leaf [new_inst [lindex $trunk 3] $name]
    set net [new_net ${name}_net CLOCK]
    [$leaf findITerm A] connect [lindex $trunk 0]
    [$leaf findITerm X] connect $net
    foreach item $group {
        [lindex $item 2] connect $net
    }
    place_at $leaf $target
    lappend clock_leaves $leaf
    utl::info FLW 1004 [format "%s: %d flops, on %s (%.0f um from their centre, leaves %+.3f ns from the mean)" \
                            $name [llength $group] [[lindex $trunk 0] getName] [expr {$length / 1000.0}] $late]
}

# Scan chains
# The new flops join release 1.0's four chains, as many to each as evens
# their lengths. Each group goes in before the chain's flop nearest to it,
# ordered from the group's flop nearest to the flop before that one.
proc scan_next {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[is_repeater [$iterm getInst]]} {
                set output [output_iterm [$iterm getInst]]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}
proc scan_chains {} {
    set ports {}
    foreach bterm [$::block getBTerms] {
        if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
            lappend ports [list $index $bterm]
        }
    }
    set chains {}
    foreach entry [lsort -integer -index 0 $ports] {
        set flops {}
        set net [[lindex $entry 1] getNet]
        while {1} {
            set next [scan_next $net]
            if {[llength $next] == 0} {
                break
            }
            if {[llength $next] > 1 || [llength $flops] > 100000} {
                utl::error FLW 1005 "scan chain [lindex $entry 0] forks or loops after [llength $flops] flops"
            }
            set flop [[lindex $next 0] getInst]
            lappend flops $flop
            set net [[$flop findITerm Q] getNet]
        }
        lappend chains $flops
    }
    return $chains
}
proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        set index [lsearch -exact $items $item]
        foreach rest [permutations [lreplace $items $index $index]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}
# Splits located items into groups of the given sizes by bisection
proc split_sizes {items sizes} {
    if {[llength $sizes] == 1} {
        return [list $items]
    }
    set half [expr {[llength $sizes] / 2}]
    set first [tcl::mathop::+ {*}[lrange $sizes 0 $half-1]]
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    return [concat [split_sizes [lrange $sorted 0 $first-1] [lrange $sizes 0 $half-1]] \
                [split_sizes [lrange $sorted $first end] [lrange $sizes $half end]]]
}
set chains [scan_chains]
set release_lengths [lmap chain $chains {llength $chain}]
utl::info FLW 1006 "release 1.0 scan chains: [join $release_lengths {, }] flops"
set additions [lrepeat [llength $chains] 0]
for {set count 0} {$count < [llength $unit_flops]} {incr count} {
    set shortest 0
    for {set k 1} {$k < [llength $chains]} {incr k} {
        if {[lindex $release_lengths $k] + [lindex $additions $k] <
            [lindex $release_lengths $shortest] + [lindex $additions $shortest]} {
            set shortest $k
        }
    }
    lset additions $shortest [expr {[lindex $additions $shortest] + 1}]
}
set items [lmap flop $unit_flops {concat [centre $flop] [list $flop]}]
set groups [split_sizes $items $additions]
proc nearest_flop {flops point} {
    set best ""
    set index 0
    foreach flop $flops {
        set length [distance [centre $flop] $point]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $index]
        }
        incr index
    }
    return $best
}
set best_order ""
foreach order [permutations [lsearch -all [lrepeat [llength $chains] x] x]] {
    set cost 0
    set fits 1
    foreach group $groups k $order {
        if {[llength $group] != [lindex $additions $k]} {
            set fits 0
            break
        }
        if {[llength $group]} {
            incr cost [lindex [nearest_flop [lindex $chains $k] [points_centre $group]] 0]
        }
    }
    if {$fits && ($best_order eq "" || $cost < [lindex $best_order 0])} {
        set best_order [list $cost $order]
    }
}
foreach group $groups k [lindex $best_order 1] {
    if {![llength $group]} {
        continue
    }
    set chain [lindex $chains $k]
    set position [lindex [nearest_flop $chain [points_centre $group]] 1]
    set after [lindex $chain $position]
    set before [expr {$position > 0 ? [lindex $chain $position-1] : $after}]
    set order {}
    set here [centre $before]
    set left [lmap item $group {lindex $item 2}]
    while {[llength $left]} {
        lassign [nearest_flop $left $here] length index
        set flop [lindex $left $index]
        lappend order $flop
        set left [lreplace $left $index $index]
        set here [centre $flop]
    }
    set scan_input [$after findITerm SCD]
    set link [$scan_input getNet]
    $scan_input disconnect
    foreach flop $order {
        [$flop findITerm SCD] connect $link
        set link [[$flop findITerm Q] getNet]
        if {$link eq "NULL"} {
            set link [new_net "[$flop getName]_scan"]
            [$flop findITerm Q] connect $link
        }
    }
    # The link into release 1.0's flop gets a buffer beside that flop. Left
    # on a unit net, it made repair_design stop (RSZ-3006) when buffering
    # before the dont_touch flop.
    set buffer [new_inst sg13g2_buf_1 quality_scan_link_$k]
    [$buffer findITerm A] connect $link
    set link [new_net quality_scan_link_${k}_net]
    [$buffer findITerm X] connect $link
    place_at $buffer [centre $after]
    $scan_input connect $link
    lappend fed_flops [$after getName]
    utl::info FLW 1007 "chain $k: [llength $order] new flops before [$after getName]"
}
global_connect
legalize

# Repair of the new logic
# Release 1.0's cells and nets are dont_touch here, so that the repairs
# size and buffer only new cells and new nets. All nets are estimated from
# placement from here on: read over the estimates, sign-off's extraction
# leaves the new nets without any parasitics.
estimate_parasitics -placement
report_state "new cells placed, placement estimate"
foreach inst [$block getInsts] {
    if {[info exists release([$inst getName])]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[info exists release_net([$net getName])]} {
        $net setDoNotTouch 1
    }
}

# Release 1.0's own endpoints are false paths in this session, so that the
# repairs work on the paths that end in new logic. Otherwise setup repair
# spends its passes on release 1.0's endpoints, which it may not change,
# and leaves the unit's paths as they are. Only a release 1.0 pin on a new
# net stays timed: the data input of a cfg_rdata flop behind its read data
# gate and the scan input behind a new scan link. The functional input of
# a flop behind a scan link is set aside as well (u_ffe/product[42] took
# all of a setup repair's passes).
set release_ends {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![info exists release($name)] || !([$master isSequential] || [$master isBlock])} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![info exists release_net([$net getName])]} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] && ![get_property $pin is_clock]} {
            lappend release_ends {*}$pin
        }
    }
}
set_false_path -to $release_ends
set_false_path -to [all_outputs]
utl::info FLW 1013 "[llength $release_ends] register and memory inputs of release 1.0 set aside for the repairs"

# Setup is repaired on wires 30% more resistive and 50% more capacitive
# than the platform's signal wire figures (setRC.tcl). Even so scaled, the
# estimate read the unit's long paths 0.85 to 1.8 ns better than sign-off's
# extraction of the routed result, since their wires detour around release
# 1.0's cells. A margin of 0.8 ns only strung repair buffers along the
# squarer (run S16), which cost more once routed, so the margin stays small
# and the RTL's pipelining carries the rest. Hold is repaired on the plain
# estimate.
set_wire_rc -signal -resistance [expr {2.07259e-3 * 1.3}] -capacitance [expr {1.73072e-4 * 1.5}]
estimate_parasitics -placement
report_state "new cells placed, scaled placement estimate"
repair_design -verbose
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -verbose
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists release($name)]} {
        $inst setDoNotTouch $release_touch($name)
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
global_connect
legalize
estimate_parasitics -placement
report_state "repaired, new paths only, placement estimate"

# Clock arrival of the new flops against release 1.0's
set release_arrivals [clock_arrivals $release_flops]
set new_arrivals [clock_arrivals $unit_flops]
set release_mean [expr {[tcl::mathop::+ {*}$release_arrivals] / [llength $release_arrivals]}]
set new_mean [expr {[tcl::mathop::+ {*}$new_arrivals] / [llength $new_arrivals]}]
set clock_line [format "clock arrival, slow corner: release 1.0 flops %.3f to %.3f ns (mean %.3f), new flops %.3f to %.3f ns (mean %.3f)" \
                    [lindex $release_arrivals 0] [lindex $release_arrivals end] $release_mean \
                    [lindex $new_arrivals 0] [lindex $new_arrivals end] $new_mean]
utl::info FLW 1008 $clock_line

# Routing
# Nets whose pins changed lose their wires; new nets have none yet.
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![info exists release_net($name)]} {
        incr new_nets
    } elseif {$release_net($name) ne [net_pins $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
utl::info FLW 1009 "$rerouted release 1.0 nets changed pins and are routed again, $new_nets new nets"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/signal_quality_drc.rpt \
    -save_guide_updates -clean_patches -verbose 1

# Antennas of the new and rerouted nets
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORT_DIR)/signal_quality_drc.rpt \
        -save_guide_updates -clean_patches -verbose 1
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# Release 1.0's cells against their start
set moved 0
set resized 0
set removed 0
foreach name [array names release] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    lassign $release($name) master_name location orient
    if {[[$inst getMaster] getName] ne $master_name} {
        incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}

# Cells added, by kind
array set kinds {}
set fill 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[info exists release($name)]} {
        continue
    }
    if {[string match sg13g2_fill* [$master getName]]} {
        incr fill
        continue
    }
    if {[string match u_quality/* $name]} {
        set kind [expr {[$master isSequential] ? "unit scan flops" : "unit logic"}]
    } elseif {[string match quality_read_or_* $name]} {
        set kind "read data gates"
    } elseif {[string match quality_clock_leaf_* $name]} {
        set kind "clock leaf buffers"
    } elseif {[string match quality_scan_link_* $name]} {
        set kind "scan link buffers"
    } elseif {[string match quality_*_tap_* $name]} {
        set kind "input taps"
    } elseif {[string match sg13g2_antenna* [$master getName]]} {
        set kind "antenna diodes"
    } else {
        set kind "repair buffers"
    }
    dict incr kinds($kind) [$master getName]
}

set lengths [lmap chain [scan_chains] {llength $chain}]
set report [open $::env(REPORT_DIR)/signal_quality.rpt w]
set lines {}
foreach kind [lsort [array names kinds]] {
    set total [tcl::mathop::+ {*}[dict values $kinds($kind)]]
    set masters [join [lmap {cell count} [lsort -stride 2 $kinds($kind)] {list $cell $count}] {, }]
    lappend lines [format "cells added, %s: %d (%s)" $kind $total $masters]
}
lappend lines "fill cells placed again: $fill"
lappend lines "release 1.0 cells resized: $resized"
lappend lines "release 1.0 cells moved: $moved"
lappend lines "release 1.0 cells removed (fill aside): $removed"
lappend lines "release 1.0 nets routed again: $rerouted"
lappend lines "new nets routed: $new_nets"
lappend lines "scan chains: [join $lengths {, }] flops (release 1.0: [join $release_lengths {, }])"
lappend lines $clock_line
foreach line $lines {
    puts $report $line
    utl::info FLW 1010 $line
}
close $report
if {$moved || $removed || $resized} {
    utl::error FLW 1011 "release 1.0 cells changed: $moved moved, $removed removed, $resized resized"
}
if {[tcl::mathop::+ {*}$lengths] != [tcl::mathop::+ {*}$release_lengths] + [llength $unit_flops]} {
    utl::error FLW 1012 "scan chains hold [tcl::mathop::+ {*}$lengths] flops, not every flop"
}

write_db $::env(ECO_DB)
