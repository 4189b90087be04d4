# Placement regions in the strip: bus stations and the AFE end

set block [ord::get_db_block]
set core [$block getCoreArea]

# Strip
set strip_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rx_pair"} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
set strip_top [expr {$strip_top - [ord::microns_to_dbu $::env(STRIP_GAP)]}]
set strip_bottom [$core yMin]

# The global placer keeps every other cell out of a region, so each one is
# only as large as its members need.
proc make_region {name box members} {
  if {![llength $members]} {
    utl::error FLW 931 "region $name has no members"
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lassign $box x_min y_min x_max y_max
  utl::info FLW 932 [format "%s: %d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $members] \
    [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y_max]]
}

proc hierarchy_of {name} {
  set cut [string last / $name]
  if {$cut < 0} {
    return ""
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

# Bus stations
# Station registers drive the partition's inputs or take its outputs
# directly, and each station is a module kept through synthesis. Only kept
# modules have a hierarchy in the names, so the registers of the flattened
# delay line, which feed the far-echo pins, stay out. Each station gets the
# top ten rows of the strip over the span of the pins that it serves, so
# that every register is within about 200 um of its pin. The partition
# groups its pins by bus, so the boxes don't overlap.
set station_height [ord::microns_to_dbu 37.8]
set station_widening [ord::microns_to_dbu 10]
set station_boxes {}
foreach pair [$block getInsts] {
  if {[[$pair getMaster] getName] ne "rx_pair"} continue

  set spans [dict create]
  foreach iterm [$pair getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $pair || ![[$inst getMaster] isSequential]} continue
      if {[$iterm isInputSignal] != [$other isOutputSignal]} continue
      set module [hierarchy_of [$inst getName]]
      if {$module eq ""} continue
      if {[dict exists $spans $module]} {
        lassign [dict get $spans $module] x_min x_max
        dict set spans $module [list [expr {min($x_min, [$pin_box xMin])}] [expr {max($x_max, [$pin_box xMax])}]]
      } else {
        dict set spans $module [list [$pin_box xMin] [$pin_box xMax]]
      }
    }
  }
  if {![dict size $spans]} {
    utl::error FLW 934 "no station registers found at the pins of [$pair getName]"
  }

  dict for {module span} $spans {
    lassign $span x_min x_max
    set box [list [expr {$x_min - $station_widening}] [expr {$strip_top - $station_height}] \
      [expr {$x_max + $station_widening}] $strip_top]
    foreach {other other_box} $station_boxes {
      if {[lindex $box 0] < [lindex $other_box 2] && [lindex $other_box 0] < [lindex $box 2]} {
        utl::error FLW 935 "the pins of $module and $other overlap in x"
      }
    }
    lappend station_boxes $module $box
    set members {}
    foreach inst [$block getInsts] {
      if {[hierarchy_of [$inst getName]] eq $module} {
        lappend members $inst
      }
    }
    make_region $module $box $members
  }
}

# AFE end
# The sample input register and the timing detector sit at the west end,
# below pair A's stations, so that the sample runs start and the phase
# command ends at the west pins. Both are modules kept through synthesis,
# so all their cells carry the module's name. The register block's loop
# fields (loop_enable, pair_mask, scale_select, proportional_shift,
# integral_shift) join them, since they steer the timing loop: placed with
# the logic band by the APB slave, the loop settings reached the detector
# 1.2 ns late at the placed top. The rest of the register block stays in
# the band with the APB slave, the delay line and the deskew that it
# serves: with the whole block at the west end, its far-echo delays reached
# the delay line's read address 0.285 ns late on sign-off's extraction (run
# T12), and with its bus side and read data still there and the delays in
# the band, its read data missed by 1.48 ns before the ECO. The register
# block's flops carry the flattened prefix and the field's name, its other
# cells generated names, which leave them in the band. The region's width gives the
# members two and a half times their own area. At twice, the scan flops' pins
# took the placer's own estimate of the region to 57% against a density of
# 0.55, and the region diverged (GPL-0323) with its cells in one heap.
set west_top [expr {$strip_top - $station_height - [ord::microns_to_dbu 3.78]}]
set west_members {}
set west_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[hierarchy_of $name] in {u_sample_input u_timing_detector}
      || [regexp {^u_register_block\.(loop_enable|pair_mask|scale_select|proportional_shift|integral_shift)\M} $name]} {
    lappend west_members $inst
    set master [$inst getMaster]
    set west_area [expr {$west_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set west_width [expr {round(2.5 * $west_area / ($west_top - $strip_bottom))}]
make_region west_end [list [$core xMin] $strip_bottom [expr {[$core xMin] + $west_width}] $west_top] $west_members

# Strip logic
# Every other cell of the top goes to a band of STRIP_LOGIC_ROWS rows right
# below the station rows, east of the west end. Left to the top-level region
# with the rows below, the global placer drove these cells to the strip's east
# end and diverged (GPL-0305).
set row_height [ord::microns_to_dbu 3.78]
set station_bottom [expr {$strip_top - $station_height}]
set band_bottom [expr {$station_bottom - $::env(STRIP_LOGIC_ROWS) * $row_height}]
set west_box [list [$core xMin] $strip_bottom [expr {[$core xMin] + $west_width}] $west_top]
set band_members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getGroup] ne "NULL"} continue
  lappend band_members $inst
}
make_region strip_logic [list [lindex $west_box 2] $band_bottom [$core xMax] $station_bottom] $band_members

# Rows where the strip's logic is placed
# Rows stay over the station boxes, the logic band and the west end, and
# nowhere else in the strip, where they would only take fill cells.
proc keep_row_part {row x_min x_max} {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set x_min [expr {max($x_min, [$box xMin])}]
  set x_max [expr {min($x_max, [$box xMax])}]
  set x_min [expr {[$box xMin] + (($x_min - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set sites [expr {($x_max - $x_min) / $site_width}]
  if {$sites <= 0} {
    return 0
  }
  odb::dbRow_create [ord::get_db_block] "[$row getName]_$x_min" $site $x_min [$box yMin] \
    [$row getOrient] [$row getDirection] $sites $site_width
  return 1
}

set kept 0
set parts 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {$y >= $band_bottom && $y < $station_bottom} {
    incr kept
    continue
  }
  if {$y >= $station_bottom} {
    foreach {module station_box} $station_boxes {
      incr parts [keep_row_part $row [lindex $station_box 0] [lindex $station_box 2]]
    }
  } elseif {$y >= [lindex $west_box 1] && [$box yMax] <= [lindex $west_box 3]} {
    incr parts [keep_row_part $row [lindex $west_box 0] [lindex $west_box 2]]
  }
  odb::dbRow_destroy $row
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
utl::info FLW 936 [format "rows: %d across the logic band, %d parts over the stations and the west end, %.0f um2 in all" \
  $kept $parts $row_area]
