# Read-back of one level's LEF abstract against its netlist, and the order of its three Liberty corners

set failures {}

proc fail {message} {
    global failures
    puts "FAIL $::env(DESIGN): $message"
    lappend failures $message
}

foreach name {DESIGN NETLIST LEF_FILES ABSTRACT SLOW_VIEW TYP_VIEW FAST_VIEW} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set design $::env(DESIGN)
foreach file [concat $::env(NETLIST) $::env(LEF_FILES) $::env(ABSTRACT) \
                  $::env(SLOW_VIEW) $::env(TYP_VIEW) $::env(FAST_VIEW)] {
    if {![file readable $file]} {
        fail "missing file $file"
        exit 1
    }
}

# Abstract
foreach lef [concat $::env(LEF_FILES) $::env(ABSTRACT)] {
    read_lef $lef
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "no macro $design in $::env(ABSTRACT)"
    exit 1
}
if {[$master getType] ne "BLOCK"} {
    fail "macro $design is of class [$master getType], not BLOCK"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]

# Netlist
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

# Every port of the netlist is a pin of the abstract with the same direction
# and with shapes, and the abstract has no other signal pin.
set pins {}
foreach pin [$master getMTerms] {
    dict set pins [$pin getName] $pin
}
set ports 0
foreach port [$block getBTerms] {
    set name [$port getName]
    incr ports
    if {![dict exists $pins $name]} {
        fail "port $name has no pin in the abstract"
        continue
    }
    set pin [dict get $pins $name]
    if {[$pin getIoType] ne [$port getIoType]} {
        fail "pin $name is [$pin getIoType] in the abstract and [$port getIoType] in the netlist"
    }
    if {![llength [$pin getMPins]]} {
        fail "pin $name has no shapes"
    }
    dict unset pins $name
}
set supplies {}
dict for {name pin} $pins {
    if {[$pin getSigType] in {POWER GROUND} && [llength [$pin getMPins]]} {
        lappend supplies [$pin getSigType]
    } else {
        fail "pin $name of the abstract is no port of the netlist"
    }
}
if {[lsort -unique $supplies] ne {GROUND POWER}} {
    fail "the abstract has supply pins [lsort $supplies], not both POWER and GROUND"
}

# Hardened partitions in the top
if {[info exists ::env(PARTITION)] && $::env(PARTITION) ne ""} {
    lassign $::env(PARTITION) partition expected
    set copies 0
    foreach instance [$block getInsts] {
        if {[[$instance getMaster] getName] eq $partition} {
            incr copies
        }
    }
    if {$copies != $expected} {
        fail "$copies instances of $partition, not $expected"
    }
}

# Liberty corners
# Written with several corners loaded, every view would carry the slow
# corner's delays, so the clock tree paths must fall from slow to fast.
proc tree_paths {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set values {}
    foreach {match value} [regexp -all -inline \
            {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);} $text] {
        lappend values $value
    }
    return $values
}
set slow [tree_paths $::env(SLOW_VIEW)]
set typ [tree_paths $::env(TYP_VIEW)]
set fast [tree_paths $::env(FAST_VIEW)]
if {![llength $slow] || [llength $slow] != [llength $typ] || [llength $slow] != [llength $fast]} {
    fail "clock tree paths in the views: [llength $slow] slow, [llength $typ] typical, [llength $fast] fast"
} else {
    foreach s $slow t $typ f $fast {
        if {!($s > $t && $t > $f)} {
            fail "clock tree path of $s, $t and $f ns at the slow, typical and fast corners"
        }
    }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "ABSTRACT %s size %.2f x %.2f ports %d supplies %d clock_tree_paths %s / %s / %s %s" \
    $design $width $height $ports [llength $supplies] [join $slow ,] [join $typ ,] [join $fast ,] $verdict]
exit [expr {$verdict eq "FAIL"}]
