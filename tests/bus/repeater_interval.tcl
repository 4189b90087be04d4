# Repeater interval of the kit's wires, in the resizer's own delay model

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C
set library [setting LIB_FILE $platform/lib/sg13g2_stdcell_$corner.lib]
set layout_db [setting LAYOUT_DB build/viterbo_rx/results/ihp-sg13g2/viterbo_rx/eco/6_final.odb]
foreach file [list $library $layout_db $platform/setRC.tcl] {
  if {![file readable $file]} {
    puts "FAIL missing file $file"
    exit 1
  }
}

# The database gives the technology and its units, the setRC file the wire
# RC that the flow estimates with. TopMetal1 is not in it, so it keeps the
# LEF values.
read_liberty $library
read_db $layout_db
source $platform/setRC.tcl
set scene [sta::cmd_scene]

# The resizer's wire delay needs its own setup, which this call makes.
rsz::find_max_wire_length

puts [format "%-10s %-10s %8s %8s %9s %8s %9s" layer buffer ohm/um fF/um interval ns/mm slew_max]
foreach layer {signal Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ne "signal"} {
    set_wire_rc -signal -layer $layer
  }
  set resistance [expr {[est::wire_signal_resistance $scene] * 1e-6}]
  set capacitance [expr {[est::wire_signal_capacitance $scene] * 1e9}]
  foreach buffer {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    set cell [get_lib_cells */$buffer]

    # golden-section search for the least delay per length, in ns/mm
    set ratio [expr {(sqrt(5.0) - 1) / 2}]
    set low 50.0
    set high 40000.0
    while {$high - $low > 5} {
      set left [expr {$high - $ratio * ($high - $low)}]
      set right [expr {$low + $ratio * ($high - $low)}]
      set left_delay [expr {[rsz::buffer_wire_delay $cell [expr {$left * 1e-6}]] / $left}]
      set right_delay [expr {[rsz::buffer_wire_delay $cell [expr {$right * 1e-6}]] / $right}]
      if {$left_delay < $right_delay} {
        set high $right
      } else {
        set low $left
      }
    }
    set best_length [expr {round(($low + $high) / 2)}]
    set best_delay [expr {[rsz::buffer_wire_delay $cell [expr {$best_length * 1e-6}]] / $best_length * 1e12}]
    set slew_limit [expr {[rsz::find_buffer_max_wire_length $cell $scene] * 1e6}]
    puts [format "%-10s %-10s %8.3f %8.4f %9d %8.3f %9.0f" \
      $layer [string range $buffer 7 end] $resistance $capacitance $best_length $best_delay $slew_limit]
  }
}
puts "BUS INTERVAL DONE"
