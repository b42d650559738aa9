source $::env(VBUS_FLOW)/setup.tcl

# FEEDER ROWS
# Each feeder register stands right above its bond pin in one of the lowest
# rows, so that the pin's 400 ps budget is spent on a few um of wire and the
# whole cycle after it goes to the run through the band. The registers take
# the rows in turn in pin order, which spaces them five pin pitches (1.7 um)
# apart in a row, more than a scan flop's 1.35 um. They are fixed before
# global placement.
set block [ord::get_db_block]
set feeders [feeder_registers]

# The lowest rows may be cut by the memories, so a row is taken by its height
# and orientation alone. Sites count from the core's west edge.
set levels {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= round(($::core_y0 + $::feeder_rows * $::row_height) * $::dbu)} continue
  dict set levels $y [$row getOrient]
}
set levels [lsort -integer -stride 2 -index 0 $levels]

# Taps are already in the rows, and a register must not land on one.
proc row_blocked_spans {y} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box yMin] > $y || [$box yMax] <= $y} continue
    lappend spans [list [$box xMin] [$box xMax]]
  }
  return [lsort -integer -index 0 $spans]
}

set ordered {}
foreach port [dict keys $feeders] {
  set pin [[$block findBTerm $port] getBBox]
  lappend ordered [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $port]
}
set ordered [lsort -integer -index 0 $ordered]

set site [expr {round($::site_width * $::dbu)}]
set core_x0 [[$block getCoreArea] xMin]
set level_count [expr {[llength $levels] / 2}]
set next_free {}
set blocked {}
foreach {y orient} $levels {
  dict set next_free $y 0
  dict set blocked $y [row_blocked_spans $y]
}

set index 0
foreach entry $ordered {
  lassign $entry pin_x port
  set y [lindex $levels [expr {2 * ($index % $level_count)}]]
  set inst [dict get $feeders $port]
  set width [[$inst getMaster] getWidth]

  # Nearest site at or after the wanted place that is clear of taps and of
  # the register placed before it in this row.
  set x [expr {max($pin_x - $width / 2, [dict get $next_free $y])}]
  set x [expr {$core_x0 + int(ceil(($x - $core_x0) / double($site))) * $site}]
  foreach span [dict get $blocked $y] {
    lassign $span low high
    if {$x + $width > $low && $x < $high} {
      set x [expr {$core_x0 + int(ceil(($high - $core_x0) / double($site))) * $site}]
    }
  }

  $inst setOrient [dict get $levels $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set next_free $y [expr {$x + $width}]
  incr index
}
utl::info FLW 931 "Placed [dict size $feeders] feeder registers in $level_count rows above their bond pins."
