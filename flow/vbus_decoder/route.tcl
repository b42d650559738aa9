# M5 STRAP ENDS UNDER THE TILES
# The core grid's VDD straps on M5 run up to the M8 strap along the tiles'
# south edge and end 0.03 um inside each tile, where the tile's cw_data pins
# stand on M5 at 0.36 um pitch. A pin above a strap could not be reached
# without a short (R12: 71 shorts left after 30 iterations, all there). Each
# such strap is cut back 0.5 um below the tiles, and its via stack to that M8
# strap goes with it. The strap keeps its other vias, down to the rails and
# up to the M8 straps further south.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rs_tile"} {
    lappend tile_boxes [$inst getBBox]
  }
}
set margin [expr {round(0.5 * $dbu)}]
set cut 0
set removed 0
foreach name {VDD VSS} {
  set boxes {}
  set ends {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      lappend boxes $box
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      foreach tile $tile_boxes {
        if {[$box xMax] <= [$tile xMin] || [$box xMin] >= [$tile xMax]} continue
        if {[$box yMax] <= [$tile yMin] - $margin || [$box yMin] >= [$tile yMin]} continue
        lappend ends [list $swire $box [expr {[$tile yMin] - $margin}]]
        break
      }
    }
  }
  foreach end $ends {
    lassign $end swire strap top
    foreach box $boxes {
      if {$box eq $strap || [$box xMin] < [$strap xMin] || [$box xMax] > [$strap xMax]} continue
      if {[$box yMax] <= $top || [$box yMin] >= [$strap yMax]} continue
      odb::dbSBox_destroy $box
      incr removed
    }
    odb::dbSBox_create $swire $m5 [$strap xMin] [$strap yMin] [$strap xMax] $top [$strap getWireShapeType]
    odb::dbSBox_destroy $strap
    incr cut
  }
}
utl::info FLW 961 "$cut M5 strap ends cut back below the tiles, $removed via stack shapes removed."
