foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(RC_TCL)
estimate_parasitics -placement

# write_timing_model counts source latency into the model.
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
set corner $::env(CORNER)
write_timing_model -library_name ${design}_$corner $::env(OUT)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
