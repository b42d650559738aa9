# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which exists only
# now that the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# REPAIR ROUND
repair_timing_helper
detailed_placement
estimate_parasitics -placement
