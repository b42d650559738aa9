# Global route of the placed top, the south band's congestion and the
# pictures, in a GUI session without a display. Results go to folder OUT.
# A GUI session stays open after an error, so any error ends it here.
if {[catch {
  read_db $::env(ODB)
  source flow/vbus_decoder/setup.tcl
  set out $::env(OUT)

  # GLOBAL ROUTE
  # The flow's own layers and adjustment, so that the figures match its
  # later global route.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  tee -file $out/3_global_route.log -quiet {global_route -allow_congestion -verbose -congestion_report_file $out/3_congestion_markers.rpt}

  # SOUTH BAND
  # The heat map gives each gcell's use of its horizontal capacity in
  # percent. The band is everything below the tile row and within its span.
  gui::set_heatmap Routing Direction Horizontal
  gui::set_heatmap Routing Type Congestion
  gui::dump_heatmap Routing $out/3_congestion_horizontal.csv

  set worst 0.0
  set total 0.0
  set cells 0
  set over 0
  set source [open $out/3_congestion_horizontal.csv r]
  gets $source
  while {[gets $source line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    if {$y1 > $::tile_y0 || $x0 < $::tile_x0 || $x1 > $::tile_x_end} continue
    set worst [expr {max($worst, $value)}]
    set total [expr {$total + $value}]
    incr cells
    if {$value > 100} {
      incr over
    }
  }
  close $source

  # PICTURES
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -area [list 0 0 $::die_width $::die_height] -resolution 0.5 $out/3_layout.png
  # Cells show only when they are a few pixels tall, so the west end has a
  # picture of its own.
  save_image -area [list 0 0 [expr {$::tile_x0 + 20}] $::die_height] -resolution 0.12 $out/3_layout_west.png
  gui::set_heatmap Routing Direction All
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area [list 0 0 $::die_width $::die_height] -resolution 0.5 $out/3_congestion.png

  # REPORT
  # Written last: the GUI ends with status 0 even after an error, so make
  # takes a missing report as the failure.
  set report [open $out/3_global_route.log r]
  set routed [read $report]
  close $report
  if {![regexp -line {^Total\s.*} $routed total_line]} {
    error "no usage and overflow table in $out/3_global_route.log"
  }
  set channel [open $out/3_congestion.rpt w]
  puts $channel [format "south_band_horizontal_use_max_pct %.1f" $worst]
  puts $channel [format "south_band_horizontal_use_mean_pct %.1f" [expr {$total / max($cells, 1)}]]
  puts $channel "south_band_overflowed_gcells $over of $cells"
  puts $channel "overflow_table $total_line"
  close $channel
} message]} {
  puts stderr "congestion.tcl: $message"
  exit 1
}
exit
