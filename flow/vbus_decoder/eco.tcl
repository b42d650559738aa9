# REPAIR ROUND
# Setup repair by sizing, buffering and Vt swaps on the placed top, then
# legalization. The tree and global routing take slack off later, so the
# repair aims 20 ps above zero.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 20
detailed_placement
utl::info FLW 932 "Placement violations after repair: [check_placement -verbose]."

# Buffers added since the floorplan have no supply connections yet.
global_connect
estimate_parasitics -placement
