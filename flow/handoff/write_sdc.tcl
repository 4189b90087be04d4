# Hand-off SDC of one level and mode, written from the constraints that the
# level's sign-off read in that mode (SDC_FILES, in its order)

foreach name {DESIGN NETLIST LEF_FILES SDC_FILES SIGNOFF_MODE SDC_OUT SLACK_OUT
              SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES SLOW_SPEF TYP_SPEF FAST_SPEF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set corners {slow typ fast}
set inputs [concat $::env(NETLIST) $::env(LEF_FILES) $::env(SDC_FILES)]
foreach corner $corners {
    set role [string toupper $corner]
    lappend inputs {*}$::env(${role}_LIB_FILES) $::env(${role}_SPEF)
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL $::env(DESIGN) $::env(SIGNOFF_MODE): missing file $file"
        exit 1
    }
}

# Netlist
# The port budgets count from the mean clock arrival at the registers, with
# the memories and partitions left out. That needs the LEF masters, so the
# netlist is linked in OpenROAD rather than in sta.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
# The partition's three views share the library name rx_pair, so sta warns
# (STA-1140) at the second and third. Each corner still takes its own view.
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
foreach corner $corners {
    read_spef -corner $corner $::env([string toupper $corner]_SPEF)
}

# Constraints
# With all three corners loaded, each port budget refers to the register
# nearest the mean arrival at every corner, so one file serves them all.
set ::clock_tree_built 1
foreach file $::env(SDC_FILES) {
    read_sdc $file
    puts "SDC $::env(DESIGN) $::env(SIGNOFF_MODE) read $file"
}

set slack [open $::env(SLACK_OUT) w]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    puts $slack [format "%s %.6f %.6f" $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
    puts [format "SOURCE %s %s %s setup %.4f hold %.4f" $::env(DESIGN) $::env(SIGNOFF_MODE) $corner \
              [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
}
close $slack

# Written SDC
# write_sdc gives values in the tool's units without saying which, so the
# file states them. A reader on other units then stops at set_units.
set_cmd_units -time ns -capacitance pF
set written $::env(SDC_OUT).written
write_sdc -no_timestamp -digits 6 $written
set file [open $written]
set text [read $file]
close $file
file delete $written
set units "set_units -time ns -capacitance pF"
if {![regsub -line {^current_design .*$} $text "&\n$units" text]} {
    puts "FAIL $::env(DESIGN) $::env(SIGNOFF_MODE): no current_design line in the written SDC"
    exit 1
}
set file [open $::env(SDC_OUT) w]
puts -nonewline $file $text
close $file
puts "SDC $::env(DESIGN) $::env(SIGNOFF_MODE) written to $::env(SDC_OUT)"
