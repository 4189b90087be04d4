# Scan enable tree, built by location on the placed design

# Hooks are sourced inside a procedure, so the procedures below share their
# state in the namespace.
namespace eval scan_enable {
    variable block [ord::get_db_block]
    variable dbu [$block getDbUnitsPerMicron]
    variable fanout_limit 8

    # Cell loads
    # A cell takes at most the load at which its output transition reaches
    # 0.3 ns at the slow corner with a 0.2 ns input transition. That is 15%
    # of the Liberty max_capacitance of each cell (0.6, 1.2 and 2.4 pF), so
    # the transition binds. Loads in pF, smallest cell first.
    variable cell_loads {sg13g2_buf_2 0.090 sg13g2_buf_4 0.180 sg13g2_buf_8 0.360}
    # Eight enable pins (36 fF) and 250 um of wire (43 fF) still suit a buf_2.
    variable leaf_wire_limit 250.0

    # Repeaters
    # A buf_8 at the slow corner (0.18 ns intrinsic, 0.57 kohm, 8.2 fF in) on
    # the kit's 2.07 ohm and 0.173 fF per um has its closed-form optimum
    # sqrt(2 (d0 + R Cin) / (r c)) near 1,000 um. With the far-end slew fed to
    # the next stage, 700 um is as fast (0.53 ps/um) and ends at 0.25 ns
    # instead of 0.46 ns.
    variable repeater_cell sg13g2_buf_8
    variable repeater_spacing 700.0

    variable wire_capacitance [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]
    variable capacitances {}
    variable instances {}
    variable nets {}
    variable repeaters 0
    variable rows {}
}

proc scan_enable::pin_capacitance {master_name pin_name} {
    variable capacitances
    set key $master_name/$pin_name
    if {![dict exists $capacitances $key]} {
        set pins [get_lib_pins -quiet */$key]
        if {![llength $pins]} {
            utl::error FLW 945 "no Liberty pin $key for the scan enable load"
        }
        set largest 0.0
        foreach pin $pins {
            set largest [expr {max($largest, [get_property $pin capacitance])}]
        }
        dict set capacitances $key $largest
    }
    return [dict get $capacitances $key]
}

proc scan_enable::distance {from to} {
    variable dbu
    return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}]
}

# Centre, wire and load of one group of nodes ({x y capacitance pin}). A
# child beyond the repeater spacing counts as one spacing of wire and a
# repeater input.
proc scan_enable::group_load {nodes} {
    variable dbu
    variable repeater_spacing
    variable repeater_cell
    variable wire_capacitance
    set count [llength $nodes]
    set x 0
    set y 0
    foreach node $nodes {
        incr x [lindex $node 0]
        incr y [lindex $node 1]
    }
    set centre [list [expr {$x / $count}] [expr {$y / $count}]]
    lassign $centre x_min y_min
    lassign $centre x_max y_max
    set near 1
    set load 0.0
    set far 0
    foreach node $nodes {
        lassign $node node_x node_y capacitance
        if {[distance $centre $node] > $repeater_spacing} {
            incr far
            set load [expr {$load + [pin_capacitance $repeater_cell A]}]
            continue
        }
        incr near
        set load [expr {$load + $capacitance}]
        set x_min [expr {min($x_min, $node_x)}]
        set x_max [expr {max($x_max, $node_x)}]
        set y_min [expr {min($y_min, $node_y)}]
        set y_max [expr {max($y_max, $node_y)}]
    }
    # Steiner length as the half perimeter times a net-size factor
    set factor [expr {$near > 3 ? 1.0 + 0.065 * ($near - 3) : 1.0}]
    set wire [expr {$factor * ($x_max - $x_min + $y_max - $y_min) / double($dbu) + $far * $repeater_spacing}]
    set load [expr {$load + $wire * $wire_capacitance}]
    return [list $centre $wire $load]
}

proc scan_enable::cell_for {load} {
    variable cell_loads
    foreach {cell limit} $cell_loads {
        if {$load <= $limit} {
            return $cell
        }
    }
    return $cell
}

proc scan_enable::fits {nodes leaf} {
    variable fanout_limit
    variable cell_loads
    variable leaf_wire_limit
    if {[llength $nodes] > $fanout_limit} {
        return 0
    }
    lassign [group_load $nodes] centre wire load
    if {$load > [lindex $cell_loads end]} {
        return 0
    }
    return [expr {!$leaf || $wire <= $leaf_wire_limit}]
}

# Groups by recursive bisection across the longer side, each half getting
# its share of the ceil(n / 8) groups, until every group fits
proc scan_enable::bisect {nodes leaf} {
    variable fanout_limit
    set count [llength $nodes]
    if {$count == 1 || [fits $nodes $leaf]} {
        return [list $nodes]
    }
    set groups [expr {max(2, ($count + $fanout_limit - 1) / $fanout_limit)}]
    set first [expr {min($count - 1, max(1, round(double($count) * ($groups / 2) / $groups)))}]
    set xs [lsort -integer [lmap node $nodes {lindex $node 0}]]
    set ys [lsort -integer [lmap node $nodes {lindex $node 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $nodes]
    return [concat [bisect [lrange $sorted 0 $first-1] $leaf] [bisect [lrange $sorted $first end] $leaf]]
}

# Nearest free-standing site in a row: rows are cut around the macros, so a
# place in a row is clear of them. Detailed placement removes the overlaps.
proc scan_enable::legal_location {point master} {
    variable rows
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {[lindex $point 0] - $width / 2}]
    set y [expr {[lindex $point 1] - $height / 2}]
    set best ""
    foreach row $rows {
        lassign $row row_y row_x_min row_x_max site orient
        if {$row_x_max - $row_x_min < $width} {
            continue
        }
        set row_x [expr {min(max($x, $row_x_min), $row_x_max - $width)}]
        set row_x [expr {$row_x_min + ($row_x - $row_x_min) / $site * $site}]
        set cost [expr {abs($row_y - $y) + abs($row_x - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row_x $row_y $orient]
        }
    }
    return [lrange $best 1 end]
}

proc scan_enable::add_buffer {name cell point} {
    variable block
    variable instances
    variable nets
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 946 "no master $cell for the scan enable tree"
    }
    set inst [odb::dbInst_create $block $master $name]
    lassign [legal_location $point $master] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    lappend instances $inst
    lappend nets $net
    return $inst
}

proc scan_enable::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Joins a child pin to a driver's net, with evenly spaced repeaters along
# the L-shaped path (across first, then up or down) where it is longer than
# the spacing
proc scan_enable::connect_child {net from to pin} {
    variable dbu
    variable repeaters
    variable repeater_cell
    variable repeater_spacing
    set length [distance $from $to]
    set count [expr {int(ceil($length / $repeater_spacing)) - 1}]
    lassign $from x0 y0
    lassign $to x1 y1
    set across [expr {abs($x1 - $x0)}]
    for {set index 1} {$index <= $count} {incr index} {
        set step [expr {round($index * $length / ($count + 1) * $dbu)}]
        if {$step <= $across} {
            set point [list [expr {$x0 + ($x1 > $x0 ? $step : -$step)}] $y0]
        } else {
            set rest [expr {$step - $across}]
            set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
        }
        set repeater [add_buffer "scan_enable_repeater_[incr repeaters]" $repeater_cell $point]
        [$repeater findITerm A] connect $net
        set net [[$repeater findITerm X] getNet]
    }
    $pin connect $net
}

set block $scan_enable::block
if {$scan_enable::wire_capacitance <= 0} {
    utl::error FLW 959 "no signal wire RC is set"
}

# Port and net
set port_name scan_en
set port [$block findBTerm $port_name]
if {$port eq "NULL"} {
    utl::error FLW 943 "no port $port_name in [$block getName]"
}
set port_net [$port getNet]
if {$port_net eq "NULL"} {
    utl::error FLW 944 "port $port_name has no net"
}

# Loads, past any buffers that the flow has put in
set loads {}
set old_buffers {}
set old_nets {}
set pending [list $port_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net isDoNotTouch]} {
        utl::error FLW 947 "net [$net getName] behind $port_name is dont_touch"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {![$master isBlock] && $lib_cell ne "" && [get_property $lib_cell is_buffer]} {
            if {[$inst isDoNotTouch]} {
                utl::error FLW 947 "buffer [$inst getName] behind $port_name is dont_touch"
            }
            lappend old_buffers $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                    lappend old_nets [$output getNet]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
}
if {![llength $loads]} {
    utl::error FLW 948 "port $port_name reaches no load"
}

set nodes {}
set load_kinds {}
foreach iterm $loads {
    set master_name [[[$iterm getInst] getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    set box [$iterm getBBox]
    lappend nodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                       [scan_enable::pin_capacitance $master_name $pin_name] $iterm]
    dict incr load_kinds $master_name/$pin_name
}
utl::info FLW 949 "$port_name: [llength $loads] loads ([join [lmap {kind count} $load_kinds {list $kind $count}] {, }]), [llength $old_buffers] buffers taken out"

# Old buffers out
foreach iterm $loads {
    $iterm disconnect
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}

# Placement rows
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend scan_enable::rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
if {![llength $scan_enable::rows]} {
    utl::error FLW 950 "[$block getName] has no placement rows"
}

# Levels from the leaves up
set level 0
set largest_fanout 0
set longest_leaf {0.0 ""}
while {1} {
    incr level
    set groups [scan_enable::bisect $nodes [expr {$level == 1}]]
    set parents {}
    set cells {}
    set fanouts {}
    set index 0
    foreach group $groups {
        lassign [scan_enable::group_load $group] centre wire load
        set cell [scan_enable::cell_for $load]
        set name "scan_enable_level${level}_[incr index]"
        set inst [scan_enable::add_buffer $name $cell $centre]
        set net [[$inst findITerm X] getNet]
        set here [scan_enable::centre $inst]
        foreach node $group {
            scan_enable::connect_child $net $here [lrange $node 0 1] [lindex $node 3]
        }
        dict incr cells $cell
        lappend fanouts [llength $group]
        set largest_fanout [expr {max($largest_fanout, [llength $group])}]
        if {$level == 1 && $wire > [lindex $longest_leaf 0]} {
            set longest_leaf [list $wire $name]
        }
        lappend parents [list {*}$here [scan_enable::pin_capacitance $cell A] [$inst findITerm A]]
    }
    set fanouts [lsort -integer $fanouts]
    utl::info FLW 949 [format "level %d: %d buffers (%s), fanout %d to %d, mean %.1f" $level [llength $parents] \
                           [join [lmap {cell count} $cells {list $cell $count}] {, }] \
                           [lindex $fanouts 0] [lindex $fanouts end] \
                           [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}]]
    if {[llength $parents] == 1} {
        break
    }
    if {[llength $parents] == [llength $nodes]} {
        utl::error FLW 958 "level $level groups none of its [llength $nodes] nodes"
    }
    set nodes $parents
}

# Port buffer beside the pin, driving the root
set root [lindex $parents 0]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set span [scan_enable::distance $pin_point $root]
set load [lindex $root 2]
if {$span > $scan_enable::repeater_spacing} {
    set span $scan_enable::repeater_spacing
    set load [scan_enable::pin_capacitance $scan_enable::repeater_cell A]
}
set load [expr {$load + $span * $scan_enable::wire_capacitance}]
set port_buffer [scan_enable::add_buffer scan_enable_port_buffer [scan_enable::cell_for $load] $pin_point]
[$port_buffer findITerm A] connect $port_net
scan_enable::connect_child [[$port_buffer findITerm X] getNet] [scan_enable::centre $port_buffer] \
    [lrange $root 0 1] [lindex $root 3]

# Marks
# repair_design skips a dont_touch net altogether, slew included, and
# dont_touch cells can be neither resized nor removed, so the tree stays as
# built and must meet its limits by itself. The flow's global_connect skips
# dont_touch cells, so the supplies are joined first. ODB refuses any new pin
# on a dont_touch net (ODB-0373), so the nets must be released before antenna
# diodes go in.
global_connect
foreach inst $scan_enable::instances {
    $inst setDoNotTouch 1
}
foreach net [concat [list $port_net] $scan_enable::nets] {
    $net setDoNotTouch 1
}

# Figures
utl::info FLW 949 [format "%d levels, %d repeaters (%s), port buffer %s, largest fanout %d, longest leaf wire %.0f um (%s)" \
                       $level $scan_enable::repeaters $scan_enable::repeater_cell \
                       [[$port_buffer getMaster] getName] $largest_fanout {*}$longest_leaf]
estimate_parasitics -placement
set worst {0.0 ""}
foreach net [concat [list $port_net] $scan_enable::nets] {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
    }
}
utl::info FLW 949 [format "worst transition on the tree %.3f ns at %s, placement estimate" {*}$worst]
