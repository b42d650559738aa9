read_db $::env(ODB)

set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    incr flops
  }
}

set channel [open $::env(OUT) w]
puts $channel $flops
close $channel
