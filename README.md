# Conure-ECC vertical-bus decoder

`vbus_decoder` is the Reed-Solomon decoder and bond-error monitor of one
hybrid-bonded vertical-bus port of a server compute die. Every core clock it
takes a 2,304-bit beat from the bond receivers, corrects up to two symbol
errors in each of its eight RS(36,32) codewords over GF(2^8), and hands
2,048 data bits with eight uncorrectable flags to the L2 fabric six cycles
later, with no stall. Corrected symbols update per-bond and per-lane error
counters in eight 128x64 register files, uncorrectable codewords go to a
256-entry log, and a 32-bit management link reads both. The block is
hardened in ASAP7 at 1.0 GHz as eight copies of the decoder tile `rs_tile`
and a top level.

![Top level after placement (R3): macros at the west end, the tile row, the south band below it](runs/pictures/top_placed.png)

The design is not signed off. It has been taken through placement at both
levels. The tile's figures come from run R4 at commit 19438b9 and the top's
from run R3 at commit d9e831a (see runs/). R3 was placed with the views of
the tile before its event port was registered.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz | tile +89.6 ps, top +20.5 ps WNS (placed, estimated wires) | R4, R3 |
| hold at FF | met | tile +41.8 ps, top +11.9 ps (ideal clocks) | R4, R3 |
| management clock | 500 MHz, asynchronous | constrained; crossings bounded, met at placement | R3 |
| throughput | one beat per cycle | 1.0 beats per cycle | bench test=workload |
| latency | at most 14 cycles, the same for every codeword | 6 cycles, spread 0 | every top bench run |
| results against the reference model | bit-exact | every cycle of 12 top and 5 tile runs | bench |
| stage balance (requirement 4) | within 150 ps of the tile's worst path | T2 55.8, T3 4.6, T4 2.6, T5 0 ps behind | R4 (placed) |
| sink pins of syndrome and locator registers (requirement 5) | at most 24 | 24 | R4 (placed) |
| SLVT share | at most 35% per level | tile 1.5%, top 11.5% | R4, R3 |
| tile outline | 2:1 at 62% starting utilization | 89.9 x 44.8 um, 62.4% before and 64.6% after placement | R4 |
| top channels | at most 10 um | 5.4 um | R3 |
| south band routing | no overflow | 0 overflowed gcells, peak 100% | R3 global route |
| static IR drop | 0.5% tile, 2.5% top | not yet run | |
| sign-off | SIGNOFF PASS at both levels | not yet run whole, so signoff/pending has no rows yet; CI runs lock, design, bench, coverage and mutants, which pass | CI |

Cells: the tile has 14,479 logic cells (15,188 with buffers and ties) after
synthesis and 15,437 after placement (R4). The plan estimated 25,000. The queue
was set to the largest allowed depth of 24 entries, and the planned size is
corrected to the synthesized one rather than padded. The top's own logic is
about 19,400 cells after synthesis and 32,471 after placement with the
feeder rows' buffers. So about 156,000 cells are placed in all, against the
216,000 first estimated.

## What is closed and what is open

Closed:

- The specification (doc/interface.rst, doc/plan.rst) and the design review
  record (doc/design_review.rst).
- The reference model with its tests, and the generated vectors.
- The RTL of both levels at full size, with the testbenches, which pass
  design, bench, coverage and mutants at both levels.
- Both levels placed at 1.0 GHz within a few picoseconds at SS.

Open:

- Routing, GDS and a whole sign-off run at both levels. The tile's clock
  tree and global route are done (R5, +13.6 ps at SS, no overflow), but its
  detailed routing was stopped at 714 violations after 73 minutes.
- Scan chains are stitched in the tile (four chains, flushed by
  `scripts/scan_flush` on the global-routed netlist), not yet at the top.
- Flat timing of the top with all eight tiles, IR drop, power.
- Two mutants survive in the benches (listed in doc/plan.rst, section
  Verification).

## Building

The tools are the ones installed on the machine: the sign-off command
`signoff`, which the project needs for every check it names, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus
Verilog and Python 3 with pytest. `.ci/run` installs what is missing.

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the model's tests and a check that the committed
vectors match the generator, the tile flow through global placement with
`signoff --early` on it and the floorplan and scan target check, and the
top's synthesis with `signoff --early` on its netlist.

Other targets: `make tile-place`, `make tile-cts`, `make tile-grt`,
`make tile-final`, `make tile-views`, `make tile-targets` (requirements 4
and 5 and the SLVT share), `make tile-scan` (scan flush), `make top-place`,
`make check-x` (the four-state reset check). Results go to build/, which is not committed.
