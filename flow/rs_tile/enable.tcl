source $::env(FLOW_LIB)/stitch.tcl

# SCAN ENABLE
# The flow constraints hold scan_en low, and repair leaves a constant net
# alone, so its 3,400 loads would stay on the bare port. With the enable free,
# repair builds its tree here.
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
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
