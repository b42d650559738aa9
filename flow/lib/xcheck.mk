# FOUR-STATE RESET CHECK
.PHONY: check-x check-x-rtl check-x-netlist

check-x: check-x-rtl check-x-netlist

check-x-rtl:
	scripts/xcheck rtl

check-x-netlist: tile-synth top-synth
	scripts/xcheck netlist $(TILE_RESULTS)/1_2_yosys.v $(TOP_SYNTH_NETLIST)
