# Writes the [power] sources of signoff/vbus_decoder.toml from the grid in ODB:
# one point every 20 um along each M9 strap of a rail, the first 10 um from
# the strap's south end, as the power bonds above the block will stand.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set channel [open $::env(OUT) w]
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {[$box yMin] / double($dbu) + 10}]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + 20}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  set points [lsort -dictionary $points]
  puts $channel "sources.$name = \["
  for {set first 0} {$first < [llength $points]} {incr first 6} {
    puts $channel "  [join [lrange $points $first [expr {$first + 5}]] {, }],"
  }
  puts $channel "\]"
}
close $channel
