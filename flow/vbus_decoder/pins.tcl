source $::env(VBUS_FLOW)/setup.tcl

# Pins on the north and south edges sit on M5 tracks, those on the west edge
# on M6, which passes over the memories.
proc place_edge_pin {name edge position} {
  switch $edge {
    south {
      set x [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
      place_pin -pin_name $name -layer M5 -location [list $x 0.15] -pin_size {0.024 0.3}
    }
    north {
      set x [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
      place_pin -pin_name $name -layer M5 -location [list $x [expr {$::die_height - 0.15}]] -pin_size {0.024 0.3}
    }
    west {
      set y [expr {round(($position - 0.016) / 0.064) * 0.064 + 0.016}]
      place_pin -pin_name $name -layer M6 -location [list 0.15 $y] -pin_size {0.3 0.032}
    }
  }
}

# BOND SIDE
# Lanes run west to east in order under the tile row, bit 8L + b of lane L
# at slot 8L + b, with bond_valid in the middle of the row. With 2,305 pins
# over the 775 um row the pitch is about 0.34 um, seven M5 tracks.
set slots {}
for {set bit 0} {$bit < 2304} {incr bit} {
  if {$bit == 1152} {
    lappend slots bond_valid
  }
  lappend slots "bond_data\[$bit\]"
}
set bond_pitch [expr {$::tile_row_length / [llength $slots]}]
set slot 0
foreach name $slots {
  place_edge_pin $name south [expr {$::tile_x0 + ($slot + 0.5) * $bond_pitch}]
  incr slot
}

# The clock enters at the middle of the south edge, on M7 so that it stays
# clear of the bond pins' M5 tracks.
set middle [expr {round(($::die_width / 2 - 0.016) / 0.064) * 0.064 + 0.016}]
place_pin -pin_name core_clk -layer M7 -location [list $middle 0.15] -pin_size {0.032 0.3}

# L2 FABRIC
# Each output pin stands straight above the tile pin that drives it, so the
# wire crosses the north band on one vertical track.
proc tile_pin_x {tile_index pin_name} {
  set master [[ord::get_db] findMaster rs_tile]
  set box [[lindex [[$master findMTerm $pin_name] getMPins] 0] getBBox]
  return [expr {$::tile_x0 + $tile_index * $::tile_pitch + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

for {set tile 0} {$tile < 8} {incr tile} {
  for {set bit 0} {$bit < 256} {incr bit} {
    place_edge_pin "l2_data\[[expr {256 * $tile + $bit}]\]" north [tile_pin_x $tile "out_data\[$bit\]"]
  }
  place_edge_pin "l2_uncorrectable\[$tile\]" north [tile_pin_x $tile out_uncorrectable]
}
place_edge_pin l2_valid north [tile_pin_x 0 out_valid]

# MANAGEMENT, RESETS AND TEST
# North to south on the west edge: the management clock and link, the
# resets, then the test pins.
set west_pins [list mgmt_clk mgmt_rst_n mgmt_req_valid mgmt_req_ready]
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend west_pins "mgmt_req_data\[$bit\]"
}
lappend west_pins mgmt_rsp_valid mgmt_rsp_ready
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend west_pins "mgmt_rsp_data\[$bit\]"
}
lappend west_pins core_rst_n test_mode scan_en
for {set chain 8} {$chain >= 0} {incr chain -1} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set west_pitch [expr {($::core_y1 - $::core_y0) / [llength $west_pins]}]
set slot 0
foreach name $west_pins {
  place_edge_pin $name west [expr {$::core_y1 - ($slot + 0.5) * $west_pitch}]
  incr slot
}
