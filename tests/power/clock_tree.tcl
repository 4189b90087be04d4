# Clock network of a final partition, and the flops' clock-pin power

foreach name {LAYOUT_DB LIB_FILES SPEF PORTS_SDC ACTIVITY CLOCK_PORT TREE_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LAYOUT_DB) $::env(LIB_FILES) $::env(SPEF) $::env(PORTS_SDC) $::env(ACTIVITY)] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}

foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set port [$block findBTerm $::env(CLOCK_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL no clock port $::env(CLOCK_PORT)"
  exit 1
}

# Registers and clock pins by Liberty
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [string map {\\ {}} [get_full_name $inst]] $inst
}
proc clock_pin {master pin} {
  set key $master/$pin
  if {![info exists ::clock_pins($key)]} {
    set ::clock_pins($key) 0
    foreach lib_pin [get_lib_pins -quiet */$master/$pin] {
      set ::clock_pins($key) [get_property $lib_pin is_clock]
    }
  }
  return $::clock_pins($key)
}

# Walk from the port
# A cell's level is its depth in cells from the port, and a sink takes the
# level of the cell that drives it. The branch is the innermost clock gate
# above, or the root cell (the first cell below the port) where none is.
set rows {}
set seen [dict create]
set queue [list [list [$port getNet] 0 "" ""]]
while {[llength $queue]} {
  set next {}
  foreach entry $queue {
    lassign $entry net level root gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        lappend rows [list $name macro $level $root $gate $pin]
        continue
      }
      if {[dict exists $registers $name]} {
        set role [expr {[clock_pin $master $pin] ? "flop" : "flop_data"}]
        lappend rows [list $name $role $level $root $gate $pin]
        continue
      }
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend outputs $other
        }
      }
      if {![llength $outputs]} {
        lappend rows [list $name load [expr {$level + 1}] $root $gate $pin]
        continue
      }
      set cell_root [expr {$level == 0 ? $name : $root}]
      set role buffer
      set below $gate
      if {[clock_pin $master $pin] && [string match *GCLK* [lmap it $outputs {[$it getMTerm] getName}]]} {
        set role gate
        set below $name
      }
      lappend rows [list $name $role [expr {$level + 1}] $cell_root $gate $pin]
      foreach output $outputs {
        if {[$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$level + 1}] $cell_root $below]
        }
      }
    }
  }
  set queue $next
}

# Registers and memories off the clock tree
foreach row $rows {
  dict set placed [lindex $row 0] 1
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $placed $name]} continue
  if {[[$inst getMaster] isBlock]} {
    lappend rows [list $name macro "" "" "" ""]
  } elseif {[dict exists $registers $name]} {
    lappend rows [list $name unclocked "" "" "" ""]
  }
}

# Power as sign-off sets it up
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)
namespace eval ::so {}
source $::env(ACTIVITY)

# Flop power with only its clock pin toggling
# Every other pin of a flop is set to no toggles at its own duty, so that the
# state-dependent tables still weigh as in the run. What is left above
# leakage is the internal power of the clock pin.
set flops {}
foreach row $rows {
  if {[lindex $row 1] eq "flop"} {
    lappend flops [dict get $registers [lindex $row 0]]
  }
}
set full [dict create]
foreach inst $flops {
  dict set full $inst [sta::instance_power $inst [sta::cmd_scene]]
}
# Each change of activity drops the propagated activities, so all duties are
# read before the first one is set.
set quiet {}
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock] || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $quiet {
  sta::set_power_pin_activity $pin 0 $duty
}

set table [open $::env(TREE_FILE) w]
puts $table "instance\trole\tlevel\troot\tgate\tpin\tfull_w\tclock_pin_w"
foreach row $rows {
  lassign {"" ""} total clocking
  if {[lindex $row 1] eq "flop"} {
    set inst [dict get $registers [lindex $row 0]]
    set total [lindex [dict get $full $inst] 3]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    set clocking [expr {$internal + $switching}]
  }
  puts $table [join [concat $row $total $clocking] \t]
}
close $table
puts "TREE [llength $rows] rows, [llength $flops] flops"
