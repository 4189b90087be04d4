# Flat setup and hold of viterbo_rx with its four partitions, one corner and mode

source [file join [file dirname [info script]] flat_design.tcl]

set reports $::env(REPORT_DIR)
file mkdir $reports

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

# Worst paths of each path group, which is one per clock besides the
# asynchronous and max-delay groups
report_checks -path_delay min_max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $reports/paths.rpt
report_checks -path_delay min_max -group_path_count 200 -slack_max 0 -format end -digits 3 \
  > $reports/violators.rpt

# Endpoints and ten worst paths of each group, for the hand-off summary
# A group name can hold a space (path delay), so each is passed as a list.
set file [open $reports/groups.tsv w]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side \
      -group_path_count 10000000 -endpoint_path_count 1]
    if {![llength $ends]} {
      continue
    }
    puts $file [join [list $check $group endpoints [llength $ends]] \t]
    set worst [find_timing_paths -path_group [list $group] -path_delay $side \
      -group_path_count 10 -endpoint_path_count 1]
    foreach end $worst {
      puts $file [join [list $check $group path \
        [format %.3f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]] \t]
    }
  }
}
close $file

# Constraints
check_setup -verbose > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set findings [string trim [read $file]]
close $file
set check_lines [expr {$findings eq "" ? 0 : [llength [split $findings \n]]}]
if {$check_lines} {
  fail "check_setup is not clean ($check_lines lines): [first_lines $findings 3]"
}

# Verdict
foreach {name value} [list setup $setup_wns hold $hold_wns] {
  if {abs($value) > 1e20} {
    fail "no constrained $name path"
  } elseif {$value < 0} {
    fail [format "negative %s slack %.3f ns, worst paths in %s" $name $value $reports/paths.rpt]
  }
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "FLAT %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f unannotated %d check_setup %d %s" \
  $::env(CORNER) $::env(SIGNOFF_MODE) $setup_wns $setup_tns $hold_wns $hold_tns \
  [llength $unannotated] $check_lines $verdict]
exit [expr {$verdict eq "FAIL"}]
