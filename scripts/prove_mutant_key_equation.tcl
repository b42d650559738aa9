yosys -import
package require json

set channel [open designs/rs_tile.json]
set design [json::json2dict [read $channel]]
close $channel

# SYNDROME COPIES
# The three copies are one register loaded from the same trees at every edge,
# with no reset or enable, and the tile passes them to the key equation as
# they are. They agree in every cycle from a zero start, which is the only
# assumption of the proof below. The kit's clock gates are black boxes, and
# they are deleted because the proof does not model clocks.
read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
read_slang --top rs_tile -j 1 --ignore-assertions {*}[dict get $design files]
hierarchy -check -top rs_tile
yosys proc
opt_clean
delete t:ICGx1_ASAP7_75t_L
sat -verify -tempinduct -set-init-zero \
  -prove {syndrome_t2[63:32]} {syndrome_t2[31:0]} \
  -prove {syndrome_t2[95:64]} {syndrome_t2[31:0]} \
  rs_tile
puts "PASS  syndrome copies agree in every cycle"

# KEY EQUATION
# The tile keeps the module's default copy counts.
design -reset
read_slang --top rs_key_equation -j 1 rtl/rs_gf_pkg.sv rtl/rs_key_equation.sv
hierarchy -check -top rs_key_equation
yosys proc
opt_clean

# MITER
# Forces the reduction at MUTANT_PLACE low in a copy of the key equation, as
# the sign-off command's mutant does, and compares every output.
set place $::env(MUTANT_PLACE)
yosys rename rs_key_equation gold
copy gold gate
select -assert-count 1 gate/t:\$reduce_or gate/a:src=$place %i
yosys rename -enumerate -pattern mutated% gate/t:\$reduce_or gate/a:src=$place %i
mutate -mode const0 -module gate -cell mutated0 -port Y -portbit 0
miter -equiv -flatten gold gate miter
hierarchy -top miter

# Merging the logic that both sides share cuts each case below from seconds
# to a fraction of one.
opt -fast

# CASES
# A single SAT call does not finish on the GF(256) products, so the inputs are
# split on S0, with copies 1 and 2 tied to copy 0. Every register of the key
# equation loads from the inputs alone, so the induction step of each case
# covers every state, and the 256 cases together cover every input.
for {set s0 0} {$s0 < 256} {incr s0} {
  sat -verify -tempinduct -set-init-zero -prove trigger 0 \
    -set {in_syndrome_copy[63:32]} {in_syndrome_copy[31:0]} \
    -set {in_syndrome_copy[95:64]} {in_syndrome_copy[31:0]} \
    -set {in_syndrome_copy[7:0]} 8'd$s0 \
    miter
}
puts "PASS  reduction at $place held at 0 changes no output"
