# Names of bits from through from+count-1 of a bus, lowest first.
proc bus_bits {bus from count} {
  set names {}
  for {set bit $from} {$bit < $from + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Places the ports in names, in that order, at even steps over the span
# from..to (um) of one die edge, each on the nearest track of layer.
proc place_ports_on_edge {names edge from to layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set tracks [$block findTrackGrid $tech_layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set depth [expr {8 * $width}]

  if {$edge in {south north}} {
    set grid [$tracks getGridX]
    set size [list $width $depth]
  } else {
    set grid [$tracks getGridY]
    set size [list $depth $width]
  }
  set origin [lindex $grid 0]
  set pitch [expr {[lindex $grid 1] - $origin}]

  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 911 "No port $name."
    }
    set along [expr {$from + ($index + 0.5) * $step}]
    set track [expr {round(($along * $dbu - $origin) / double($pitch))}]
    set along [expr {($origin + $track * $pitch) / double($dbu)}]
    switch $edge {
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}
