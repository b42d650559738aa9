# The tiles are black boxes here, yet the frontend leaves the tile's own
# parameters on their instances, and the netlist readers of the later steps
# refuse those. The tile's view already fixes everything they set.
set dump [tee -q -s result.string dump t:rs_tile]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  setparam -unset $name t:rs_tile
}

# Yosys merges registers with equal inputs. It merged the per-tile, counter,
# feeder, log and configuration reset registers into one at the west end,
# which then drove tile 7's reset pin through 650 ps of repeated wire (R12:
# -94 ps at global route). Kept cells are never merged, so the arrays become
# flops first and every flop is kept, as in the tile.
yosys proc
memory_collect
memory_map
setattr -set keep 1 {t:$*dff*}
