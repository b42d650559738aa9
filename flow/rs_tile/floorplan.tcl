source $::env(FLOW_LIB)/pins.tcl

# The data flow runs from south to north in 36 symbol columns, symbol 0 at the
# west. A symbol's input bits enter below its column, and data byte d, which is
# symbol d + 4, leaves above it. The four check-byte columns have no output, so
# the event port and the controls take the north edge above them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]
set column [expr {($east - $west) / 36}]

# SOUTH EDGE
for {set symbol 0} {$symbol < 36} {incr symbol} {
  set start [expr {$west + $symbol * $column}]
  place_ports_on_edge [bus_bits cw_data [expr {8 * $symbol}] 8] south \
    $start [expr {$start + $column}] M5
}

# The clock enters at the middle, in the gap between columns 17 and 18, and
# the codeword valid one column further east.
set middle [expr {$west + 18 * $column}]
place_ports_on_edge core_clk south [expr {$middle - 0.1}] [expr {$middle + 0.1}] M5
set gap [expr {$middle + $column}]
place_ports_on_edge cw_valid south [expr {$gap - 0.1}] [expr {$gap + 0.1}] M5

# NORTH EDGE
for {set byte 0} {$byte < 32} {incr byte} {
  set start [expr {$west + ($byte + 4) * $column}]
  place_ports_on_edge [bus_bits out_data [expr {8 * $byte}] 8] north \
    $start [expr {$start + $column}] M5
}

set event_port [concat event_valid event_ready event_dropped [bus_bits event_data 0 16] out_corrected]
set controls {cfg_correct_en reset_n out_uncorrectable out_valid}
place_ports_on_edge [concat $event_port $controls] north $west [expr {$west + 4 * $column}] M5

# WEST AND EAST EDGES
# Chains run from west to east, as they pass from tile to tile at the top.
set third [expr {($north - $south) / 3}]
place_ports_on_edge [concat scan_en [bus_bits scan_in 0 4]] west \
  [expr {$south + $third}] [expr {$north - $third}] M4
place_ports_on_edge [bus_bits scan_out 0 4] east \
  [expr {$south + $third}] [expr {$north - $third}] M4
