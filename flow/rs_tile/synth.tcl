# Yosys merges registers with equal inputs, which would undo the RTL's clones
# of the syndrome and locator registers. Kept cells are never merged, so the
# arrays become flops first and every flop is kept.
yosys proc
memory_collect
memory_map
setattr -set keep 1 {t:$*dff*}
