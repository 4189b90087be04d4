# Delay of every bus-station segment of the routed top, one corner

foreach name {LAYOUT_DB LIB_FILES SDC_FILE SPEF REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "bus_segments.tcl: $name is not set"
    }
}
foreach file [concat $::env(LAYOUT_DB) $::env(SDC_FILE) $::env(SPEF) $::env(LIB_FILES)] {
    if {![file exists $file]} {
        error "bus_segments.tcl: no file $file"
    }
}

foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_db $::env(LAYOUT_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Parasitics
# A loaded net without parasitics would time as a bare pin-to-pin wire. The
# memories' unused read ports and the unread input bits drive no load, so
# only loaded drivers count.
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

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set sections 0
set unannotated {}
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr sections
    continue
  }
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "bus_segments.tcl: annotation report names an unknown pin $name"
    }
    if {[has_load $pin]} {
      lappend unannotated $name
    }
    continue
  }
  error "bus_segments.tcl: unparsed line in the annotation report: $line"
}
if {$sections != 2} {
  error "bus_segments.tcl: annotation report has $sections of its two sections"
}
if {[llength $unannotated]} {
  error "bus_segments.tcl: [llength $unannotated] loaded nets without parasitics, e.g. [lrange $unannotated 0 2]"
}
puts "parasitics: every loaded net annotated"

# Scan shift paths leave every station too; only the functional ones count
set_false_path -to [get_pins -hierarchical */SCD]
set_false_path -to [get_ports {scan_out[*]}]

# One path into and one out of each station, written as JSON for the table
file mkdir $::env(REPORT_DIR)
set stations 0
foreach pair {a b c d} {
    foreach bus {sample symbol request far_echo error decision rdata} {
        set cells [get_cells -hierarchical u_station_${pair}_${bus}/*]
        if {![llength $cells]} {
            error "bus_segments.tcl: no registers in u_station_${pair}_${bus}"
        }
        set data_pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
        set clock_pins [get_pins -of_objects $cells -filter "lib_pin_name == CLK"]
        # JSON reports reach only a file, never a Tcl variable
        report_checks -to $data_pins -path_delay max -group_path_count 1 -format json \
            > $::env(REPORT_DIR)/${pair}_${bus}_into.json
        report_checks -from $clock_pins -path_delay max -group_path_count 1 -format json \
            > $::env(REPORT_DIR)/${pair}_${bus}_out_of.json
        incr stations
    }
}
utl::info FLW 970 "$stations stations reported"
