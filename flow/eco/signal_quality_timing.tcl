# Slack of the ECO'd partition in one sign-off mode at one corner, on
# sign-off's extraction

foreach name {LAYOUT_DB SDC_FILES LIB_FILES SPEF SIGNOFF_MODE CORNER REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "signal_quality_timing.tcl: $name is not set"
    }
}
foreach file [concat $::env(LAYOUT_DB) $::env(SDC_FILES) $::env(LIB_FILES) $::env(SPEF)] {
    if {![file exists $file]} {
        error "signal_quality_timing.tcl: no file $file"
    }
}

foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1

# The mode's constraint files share their variables, so they are read as one.
set sdc_path [file join [file dirname $::env(REPORT)] signal_quality_$::env(SIGNOFF_MODE).sdc]
set sdc [open $sdc_path w]
foreach file $::env(SDC_FILES) {
    set source [open $file]
    puts $sdc [read $source]
    close $source
}
close $sdc
read_sdc $sdc_path
set_propagated_clock [all_clocks]
# The extraction divides the hierarchy with its own character, and the
# new cells' names hold a slash.
set divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set line [format "%-5s %-16s worst setup %+.3f ns, worst hold %+.3f ns, slew violations %d, capacitance violations %d" \
              $::env(SIGNOFF_MODE) $::env(CORNER) [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slew $capacitance]
puts $line
set report [open $::env(REPORT) a]
puts $report $line
close $report

report_checks -path_delay max -digits 3 -format full_clock_expanded
report_checks -path_delay min -digits 3 -format full_clock_expanded
if {$setup < 0 || $hold < 0 || $slew || $capacitance} {
    error "signal_quality_timing.tcl: $::env(SIGNOFF_MODE) $::env(CORNER) misses timing"
}
