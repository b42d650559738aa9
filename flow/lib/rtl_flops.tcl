yosys -import
package require json

set channel [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $channel]]
close $channel

# ELABORATION
# Kit cells and macros in the RTL are black boxes from their Liberty files.
foreach lib $::env(LIBS) {
  read_liberty -lib $lib
}
read_slang --top [dict get $design top] --ignore-assertions {*}[dict get $design files]
hierarchy -check -top [dict get $design top]

# FLOP BITS
# Nothing is optimized, so registers that synthesis merges or drops show as a
# difference from its count.
yosys proc
flatten
memory_collect
memory_map
techmap

set flops [llength [tee -q -s result.string select -list {t:$_*DFF*}]]
if {$flops == 0} {
  error "no flops found in [dict get $design top]"
}
set channel [open $::env(OUT) w]
puts $channel $flops
close $channel
