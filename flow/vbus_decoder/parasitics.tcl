source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]

# The platform's clock wire is 51 ohm/um, while the trees run on M5 with 19.
set_wire_rc -clock -layer M5
