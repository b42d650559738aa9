source $::env(FLOW_LIB)/stitch.tcl
set block [ord::get_db_block]

# SCAN ENABLE
# The flow constraints hold scan_en low, and repair leaves a constant net
# alone. With the enable free, repair builds its tree to the top's flops and
# the eight tiles.
unset_case_analysis [get_ports scan_en]
set enable [scan_port_buffer scan_en_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] [$block findBTerm scan_en]]
set enable_net [$block findNet scan_en]
set enable_tree [odb::dbNet_create $block scan_en_tree]
foreach iterm [$enable_net getITerms] {
  $iterm disconnect
  $iterm connect $enable_tree
}
[$enable findITerm A] connect $enable_net
[$enable findITerm Y] connect $enable_tree
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, balanced to the tiles'
# insertion delay, and the clock gates with them, which clocked the gated
# registers up to 300 ps after the rest. The tiles and memories are taken off
# the clock here, so that one tree serves the registers and the gates, and
# they are joined to it once it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fake* $master] && $master ne "rs_tile"} continue
  foreach pin [$inst getITerms] {
    if {![regexp {^([rw]?clk|core_clk)$} [[$pin getMTerm] getName]]} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
utl::info FLW 943 "[llength $::macro_clock_pins] macro clock pins held back from the tree."
