# REPAIR ROUND
# Sizing, buffering and Vt swaps against the flow's 580 ps register paths, then
# legalization. The same round serves any later database.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
