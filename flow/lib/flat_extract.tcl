foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(RC_TCL)

# PARASITICS
# A routed database is extracted, a placed one estimated from placement.
if {$::env(STAGE) eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF).raw
} else {
  estimate_parasitics -placement -spef_file $::env(SPEF).raw
}

# Synthesis keeps the hierarchy in flat names such as u_correct/_1584_, which
# the SPEF carries unescaped, so another reader takes them for a path through
# an instance u_correct and finds nothing. Every slash after the header is
# escaped here.
set source [open $::env(SPEF).raw]
set target [open $::env(SPEF) w]
while {[gets $source line] >= 0} {
  puts $target $line
  if {[string match {\*DIVIDER*} $line]} break
}
while {[gets $source line] >= 0} {
  puts $target [string map {"\\/" "\\/" "/" "\\/"} $line]
}
close $source
close $target
file delete $::env(SPEF).raw

# NETLIST
# Only a placed database needs one here, the routed one comes with its own.
# Cells with neither a timing view nor a signal pin (taps, fill) are left out,
# as in the flow's netlist. Any other cell without a view stays in, so that
# linking fails on it.
if {[info exists ::env(NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] || [get_lib_cells -quiet */[$master getName]] ne ""} continue
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
}
