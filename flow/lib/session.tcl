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
  write_spef $::spef_path
  read_spef $::spef_path
} else {
  estimate_parasitics -placement
}
