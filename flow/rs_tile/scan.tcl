# The scan swap edits the synthesized database before any constraint is read,
# because constraints on a remade instance would lose it.
read_db $::env(ODB)
source $::env(FLOW_LIB)/scan.tcl

set swapped [swap_scan_flops scan_en]
utl::info FLW 905 "Swapped $swapped flops for scan flops."
write_db $::env(ODB)
