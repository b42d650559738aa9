# PORT BUDGETS
# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(VBUS_SDC)
estimate_parasitics -placement

# REPAIR ROUND
repair_timing_helper
detailed_placement
estimate_parasitics -placement
