source constraints/rs_tile_func.sdc

# FLOW ONLY
# Register-to-register paths are held to 580 ps in the flow, so that repair
# pulls stages T4 and T5 down towards the syndrome stage. The bound is on the
# data path alone, or the launch clock's insertion delay would tighten it
# further once the tree is built.
set_max_delay 580 -ignore_clock_latency -from [all_registers] -to [all_registers]
