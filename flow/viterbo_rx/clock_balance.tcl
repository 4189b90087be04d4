# Arrival at the core_clk taps, set once the register trees exist

# Hooks are sourced inside a procedure, so what the procedures share is
# global.
set ::balance_block [ord::get_db_block]

# Insertion of the partition's clock pin, from the timing view's
# max_clock_tree_path arc
proc view_insertion {file pin} {
  if {![file exists $file]} {
    utl::error FLW 990 "no partition timing view $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    utl::error FLW 991 "$file has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set arc [string first "max_clock_tree_path" $body]
  if {$arc < 0} {
    utl::error FLW 992 "$file gives pin $pin no max_clock_tree_path arc"
  }
  set values [regexp -all -inline {values\("([-0-9.eE+]+)"\)} [string range $body $arc end]]
  if {[llength $values] < 4} {
    utl::error FLW 993 "$file: no rise and fall value on the max_clock_tree_path arc of $pin"
  }
  return [expr {max([lindex $values 1], [lindex $values 3])}]
}

# Clock pins of the registers and macros below a net, through the tree
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# Puts one delay cell in front of a tap buffer, or takes the last one out
proc pad_tap {tap master} {
  set input [$tap findITerm A]
  set net [$input getNet]
  set name "[$tap getName]_delay_[incr ::balance_cells]"
  set cell [odb::dbInst_create $::balance_block $master $name]
  set delayed [odb::dbNet_create $::balance_block ${name}_net]
  $delayed setSigType CLOCK
  $input disconnect
  $input connect $delayed
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  lassign [$tap getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

proc unpad_tap {tap} {
  set input [$tap findITerm A]
  set delayed [$input getNet]
  foreach iterm [$delayed getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [$iterm getInst]
    }
  }
  set net [[$cell findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $delayed
  $input connect $net
  incr ::balance_cells -1
}

# Taps and their sinks
set pair_view $::env(RX_PAIR_SLOW_VIEW)
set taps {}
foreach inst [$::balance_block getInsts] {
  set name [$inst getName]
  if {![regexp {^clock_tap_(pair|memory|registers)_} $name -> kind]} continue
  set sinks [tree_sinks [[$inst findITerm X] getNet]]
  if {![llength $sinks]} {
    utl::error FLW 994 "$name drives no clock pin"
  }
  set offset 0.0
  if {$kind eq "pair"} {
    if {[llength $sinks] != 1} {
      utl::error FLW 995 "$name drives [llength $sinks] pins, not one partition clock pin"
    }
    set offset [view_insertion $pair_view [lindex [split [lindex $sinks 0] /] end]]
  }
  lappend taps [list $inst $kind $sinks $offset]
}

# Target
# The latest mean arrival at the strip's registers, or later where a
# partition's clock pin plus its own insertion can't be reached that early.
# CLOCK_TARGET_LIMIT caps it, so that the spread below a tap stays inside
# the specification's insertion limit.
estimate_parasitics -placement
set target 0.0
foreach tap $taps {
  lassign $tap inst kind sinks offset
  if {$kind in {pair registers}} {
    set target [expr {max($target, [mean_arrival $sinks] + $offset)}]
  }
}
if {$target > $::env(CLOCK_TARGET_LIMIT)} {
  utl::warn FLW 989 [format "core_clk target %.3f ns held to %.3f ns, so a partition is clocked late" \
    $target $::env(CLOCK_TARGET_LIMIT)]
  set target $::env(CLOCK_TARGET_LIMIT)
}
utl::info FLW 996 [format "core_clk target %.3f ns at the slow corner" $target]

# Delay cells in front of each tap
# Each tap's sinks are brought to the target at the slow corner: the mean of
# its registers, or the partition pin plus the partition's insertion. The
# memories come CLOCK_MEMORY_ADVANCE earlier, because their data inputs need
# a long hold and their read a head start. Cells go in longest first while
# they fit. Each step is measured, and a cell that overshoots is taken out
# again unless it is the shortest one and still brings the tap closer.
set tolerance 0.03
set pad_masters {}
foreach name $::env(CLOCK_PAD_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 997 "no delay cell $name"
  }
  lappend pad_masters $master
}
set ::balance_cells 0
foreach tap $taps {
  lassign $tap inst kind sinks offset
  set goal $target
  if {$kind eq "memory"} {
    set goal [expr {$target - $::env(CLOCK_MEMORY_ADVANCE)}]
  }
  set arrival [expr {[mean_arrival $sinks] + $offset}]
  set before $arrival
  foreach master $pad_masters {
    set shortest [expr {$master eq [lindex $pad_masters end]}]
    while {$goal - $arrival > $tolerance} {
      pad_tap $inst $master
      estimate_parasitics -placement
      set now [expr {[mean_arrival $sinks] + $offset}]
      if {$now > $goal + $tolerance && (!$shortest || $now - $goal > $goal - $arrival)} {
        unpad_tap $inst
        estimate_parasitics -placement
        break
      }
      set arrival $now
    }
  }
  utl::info FLW 998 [format "%-24s %-9s %4d sinks  %.3f -> %.3f ns, goal %.3f" [$inst getName] $kind \
    [llength $sinks] $before $arrival $goal]
}
utl::info FLW 999 "$::balance_cells delay cells in front of the taps"
