# Setup at SS on the deinterleave: from the feeder registers through the south
# band to the tiles' codeword pins, into OUT.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(RC_TCL)
estimate_parasitics -placement

set endpoints [get_pins {u_tile_*/cw_data[*] u_tile_*/cw_valid}]
set worst ""
set total 0.0
set failing 0
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
}

set channel [open $::env(OUT) w]
puts $channel [format "feeder_setup_wns_ps %.1f" $worst]
puts $channel [format "feeder_setup_tns_ps %.1f" $total]
puts $channel "feeder_endpoints [llength $endpoints], failing $failing"
close $channel
report_checks -to $endpoints -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 1 >> $::env(OUT)
