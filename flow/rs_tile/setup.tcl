source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]

# The platform's clock wire is 51 ohm/um, while the tree runs on M5 with 19.
set_wire_rc -clock -layer M5

# The floorplan's timing repair runs without the flow's barred cells, so each
# flow session bars them here. The project's own sessions change no cells.
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
