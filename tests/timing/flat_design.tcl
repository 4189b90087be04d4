# Both levels read as one flat design, for one corner and one mode

set failures {}

proc fail {message} {
  global failures
  puts "FAIL $::env(CORNER) $::env(SIGNOFF_MODE): $message"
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
    stop "$result"
  }
  return $text
}

proc first_lines {text count} {
  join [lrange [split $text \n] 0 [expr {$count - 1}]] "; "
}

# Inputs
foreach name {CORNER SIGNOFF_MODE LIB_FILES TOP_NETLIST PAIR_NETLIST TOP_SPEF PAIR_SPEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
# the top's sign-off SDC, release 1.0's unless TOP_SDC_FILE names another
set sdc_file constraints/viterbo_rx.sdc
if {[info exists ::env(TOP_SDC_FILE)] && $::env(TOP_SDC_FILE) ne ""} {
  set sdc_file $::env(TOP_SDC_FILE)
}
set inputs [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(PAIR_NETLIST) \
  $::env(TOP_SPEF) $::env(PAIR_SPEF) $sdc_file]
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing file $file"
  }
}

# Netlists
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
set messages [quietly {
  read_verilog $::env(PAIR_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design viterbo_rx
}]
if {$messages ne ""} {
  stop "netlists do not link cleanly: [first_lines $messages 5]"
}

# The partition must come in as its netlist. With its Liberty view among the
# libraries, each copy would be a leaf cell and the flat run would time the
# top alone.
set pairs [get_cells -filter "ref_name == rx_pair" *]
if {[llength $pairs] != 4} {
  stop "expected the four rx_pair instances, found [llength $pairs]"
}
foreach pair $pairs {
  if {![get_property $pair is_hierarchical]} {
    stop "[get_full_name $pair] is a leaf cell, not the partition's netlist"
  }
}

# Parasitics
set messages [list [quietly {
  read_spef $::env(TOP_SPEF)
}]]
foreach pair $pairs {
  lappend messages [quietly {
    read_spef -path [get_full_name $pair] $::env(PAIR_SPEF)
  }]
}
set messages [string trim [join $messages \n]]
if {$messages ne ""} {
  set count [llength [split $messages \n]]
  fail "$count parasitics messages, the SPEF does not match its netlist: [first_lines $messages 3]"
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

# A driver without parasitics counts only when its net has a load: the
# memories' unused read ports and the unread APB bits have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listed 0
set found 0
set sections 0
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
if {$sections != 2} {
  stop "annotation report has $sections of its two sections"
}
if {$listed != $found} {
  stop "annotation report lists $listed drivers but counts $found"
}
set unloaded [expr {$listed - [llength $unannotated]}]
puts "parasitics: [llength $unannotated] loaded drivers unannotated, $unloaded unloaded drivers without parasitics"
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets without parasitics, e.g. [lrange $unannotated 0 2]"
}

# Constraints
# Clocks are propagated, so the SDC's port budgets refer to the flat tree.
set ::clock_tree_built 1
set messages [quietly {
  source $sdc_file
}]
foreach line [split $messages \n] {
  if {$line ne ""} {
    puts "note: $line"
  }
}
