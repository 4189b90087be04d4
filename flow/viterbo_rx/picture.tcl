# Picture of a placed or routed top, run under a virtual display

if {[catch {
  foreach name {LAYOUT_DB PICTURE} {
    if {![info exists ::env($name)]} {
      error "picture.tcl: $name is not set"
    }
  }
  read_db $::env(LAYOUT_DB)
  set die [[ord::get_db_block] getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

  # Cells, memories and partitions with their names, and the wires once
  # the database is routed
  set routed [expr {[scan [file tail $::env(LAYOUT_DB)] %d] >= 5}]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible $routed
  gui::set_display_controls "Instances/Physical/*" visible [expr {!$routed}]
  gui::set_display_controls "Nets/Signal" visible $routed
  gui::set_display_controls "Nets/Clock" visible $routed
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $area -width 2400 $::env(PICTURE)
} message]} {
  puts stderr $message
  exit 1
}
exit 0
