# SCAN CHAINS
# Stitched on the built tree, so that links follow its leaves.
source $::env(FLOW_LIB)/stitch.tcl
set lengths [stitch_scan_chains 4 2.0 BUFx2_ASAP7_75t_L]
utl::info FLW 925 "Scan chains of [join $lengths {, }] flops."
global_connect
detailed_placement

# INPUT REGISTER BRANCH
# The gated branch of the input register spans the whole south edge and came
# out about 5 ps after the mean at SS with BUFx8, the latest of all. Its
# codeword hold is read against the mean, so the branch is made stronger to
# bring it onto the mean rather than buffer 289 inputs.
foreach buffer [get_cells {clkbuf_*input_clk*}] {
  replace_cell $buffer BUFx16f_ASAP7_75t_L
}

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
