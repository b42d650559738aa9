foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
if {[info exists ::env(CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(RC_TCL)

# A routed database is extracted, any other estimated from placement.
if {[info exists ::env(RCX_RULES)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OUT)/${::env(CORNER)}.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the model.
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
set corner $::env(CORNER)
write_timing_model -library_name ${design}_$corner $::env(OUT)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
