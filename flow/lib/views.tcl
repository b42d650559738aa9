set ::spef_path $::env(OUT)/${::env(CORNER)}.spef
source [file join [file dirname [info script]] session.tcl]

# write_timing_model counts source latency into the model.
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
set corner $::env(CORNER)
write_timing_model -library_name ${design}_$corner $::env(OUT)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
