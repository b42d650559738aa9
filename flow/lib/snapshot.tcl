# Picture of a database without its supply nets and physical cells, drawn by
# the GUI on an offscreen display. Any error ends the session with a failure.
if {[catch {
  read_db $::env(ODB)
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -area $area -resolution $::env(RESOLUTION) $::env(OUT)
} message]} {
  puts "snapshot: $message"
  exit 1
}
exit 0
