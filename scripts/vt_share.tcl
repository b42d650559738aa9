set limit_pct 35.0   ;# SLVT share allowed at each level

read_db $::env(ODB)

# Taps, fill and decap have LEF classes of their own and are left out.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "no cells in $::env(ODB)"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share_pct %.1f (%d of %d cells), limit %.0f" $share $slvt $cells $limit_pct]
if {$share > $limit_pct} {
  puts "vt_share: FAIL"
  exit 1
}
puts "vt_share: PASS"
