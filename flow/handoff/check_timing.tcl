# Read-back of one level's Liberty view, netlist, SPEF and SDC at one corner and mode

set failures {}

proc fail {message} {
    global failures
    puts "FAIL $::env(DESIGN) $::env(CORNER) $::env(SIGNOFF_MODE): $message"
    lappend failures $message
}

proc stop {message} {
    fail $message
    exit 1
}

# Runs a script and returns what the tool printed meanwhile, warnings included
proc quietly {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set text [string trim [sta::redirect_string_end]]
    if {$status} {
        stop $result
    }
    return $text
}

proc first_lines {text count} {
    join [lrange [split $text \n] 0 [expr {$count - 1}]] "; "
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Inputs
foreach name {DESIGN CORNER SIGNOFF_MODE LIB_FILES VIEW NETLIST SPEF SDC SLACK REPORT_DIR} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set design $::env(DESIGN)
foreach file [concat $::env(LIB_FILES) $::env(VIEW) $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(SLACK)] {
    if {![file readable $file]} {
        stop "missing file $file"
    }
}

# Liberty
foreach library $::env(LIB_FILES) {
    quietly {
        read_liberty $library
    }
}
set messages [quietly {
    read_liberty $::env(VIEW)
}]
if {$messages ne ""} {
    stop "the view does not read cleanly: [first_lines $messages 3]"
}
set view [sta::find_liberty_cell $design]
if {$view eq "NULL"} {
    stop "no cell $design in $::env(VIEW)"
}

# A view written from a placed database has an ideal clock and no clock tree
# path, so this catches views of the wrong stage.
set tree [regexp -all -inline {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);} \
    [read_text $::env(VIEW)]]
if {![llength $tree]} {
    fail "no clock tree path in the view, so it is not from a routed database"
}
foreach {match value} $tree {
    if {$value <= 0} {
        fail "clock tree path of $value ns in the view"
    }
}

# Netlist
set messages [quietly {
    read_verilog $::env(NETLIST)
    link_design $design
}]
if {$messages ne ""} {
    stop "the netlist does not link cleanly: [first_lines $messages 3]"
}

# Every hardened partition links to its own view.
if {[info exists ::env(PARTITION)] && $::env(PARTITION) ne ""} {
    lassign $::env(PARTITION) partition expected
    set copies [get_cells -filter "ref_name == $partition" *]
    if {[llength $copies] != $expected} {
        fail "[llength $copies] instances of $partition, not $expected"
    }
    foreach copy $copies {
        if {[get_property $copy is_hierarchical]} {
            fail "[get_full_name $copy] is not linked to the Liberty view of $partition"
        }
    }
}

# The view's pins against the netlist's ports. write_timing_model gives the
# supplies as plain inputs, so they are set apart by name.
set supplies {VDD VSS}
set pins {}
set ports [$view liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            set member [$members next]
            dict set pins [$member name] [sta::liberty_port_direction $member]
        }
        $members finish
    } elseif {[$port name] ni $supplies} {
        dict set pins [$port name] [sta::liberty_port_direction $port]
    }
}
$ports finish
set mismatched {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {![dict exists $pins $name]} {
        lappend mismatched "$name missing"
    } elseif {[dict get $pins $name] ne $direction} {
        lappend mismatched "$name [dict get $pins $name] in the view, $direction in the netlist"
    }
    dict unset pins $name
}
foreach name [dict keys $pins] {
    lappend mismatched "$name only in the view"
}
if {[llength $mismatched]} {
    fail "[llength $mismatched] view pins differ from the netlist's ports: [lrange $mismatched 0 4]"
}

# SPEF
set messages [quietly {
    read_spef $::env(SPEF)
}]
if {$messages ne ""} {
    fail "the SPEF does not match the netlist: [first_lines $messages 3]"
}

proc has_load {pin} {
    set loaded 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {$other ne $pin && [$other is_load]} {
            set loaded 1
        }
    }
    $connected finish
    return $loaded
}

# A driver without parasitics counts only when its net has a load. The
# tree's dummy loads and the memories' unused read ports have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set sections 0
set found 0
set listed 0
set unannotated {}
foreach line [split $annotation \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
        incr found $count
        incr sections
        continue
    }
    if {[regexp {^ (\S+)$} $line -> name]} {
        incr listed
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            stop "annotation report names an unknown pin: $name"
        }
        if {[has_load $pin]} {
            lappend unannotated $name
        }
        continue
    }
    stop "unparsed line in the annotation report: $line"
}
if {$sections != 2 || $listed != $found} {
    stop "annotation report has $sections of its two sections and lists $listed of $found drivers"
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets without parasitics, e.g. [lrange $unannotated 0 2]"
}

# SDC
set messages [quietly {
    read_sdc $::env(SDC)
}]
if {$messages ne ""} {
    fail "the SDC does not read cleanly: [first_lines $messages 3]"
}

# Written again, the SDC must give back its own text, and it must time the
# level exactly as the project's constraints did when it was written.
set again [file join $::env(REPORT_DIR) [file tail $::env(SDC)].$::env(CORNER)]
write_sdc -no_timestamp -digits 6 $again
set original [regsub -line {^set_units .*\n} [read_text $::env(SDC)] ""]
if {[read_text $again] ne $original} {
    fail "the SDC written again differs from the file, see $again"
} else {
    file delete $again
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set source {}
foreach line [split [string trim [read_text $::env(SLACK)]] \n] {
    if {[llength $line] != 3} {
        stop "unparsed line in $::env(SLACK): $line"
    }
    dict set source [lindex $line 0] [lrange $line 1 2]
}
if {![dict exists $source $::env(CORNER)]} {
    stop "$::env(SLACK) has no figures for $::env(CORNER)"
}
lassign [dict get $source $::env(CORNER)] source_setup source_hold
foreach {name value reference} [list setup $setup $source_setup hold $hold $source_hold] {
    if {abs($value) > 1e20} {
        fail "no constrained $name path"
    } elseif {abs($value - $reference) > 1e-4} {
        fail [format "%s slack %.4f ns, the project's constraints gave %.4f ns" $name $value $reference]
    }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "VIEWS %s %s %s setup %.4f hold %.4f unannotated %d unloaded %d %s" $design $::env(CORNER) \
    $::env(SIGNOFF_MODE) $setup $hold [llength $unannotated] [expr {$listed - [llength $unannotated]}] $verdict]
exit [expr {$verdict eq "FAIL"}]
