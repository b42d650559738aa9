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

![Routed tile (R8): 16,913 cells on 90.3 x 45.1 um, M2 to M6](runs/pictures/tile_routed.png)

![Routed top (R15f): eight tiles in a row, the west end and the south band](runs/pictures/top_routed.png)

Both levels are signed off at 1.0 GHz. The tile `rs_tile`, run R8 of the
RTL of commit abd297c, went from synthesis to GDS. The top's R15 (flow of
9b8cbc8, RTL of bf780e1) routed with no violation and missed setup by
37.0 ps at SS on tile 7's event path; its post-route ECO R15f (the
`top-eco` stage as of 42c1b45) gives the event slices that are short at SS
a later clock, buffers every pin that it finds above the cells' 320 ps
slew limit, repairs setup and hold on the flow's own extraction and routes
every net again.
`make signoff` of commit e1ef3a9, run on the built stages, ended in SIGNOFF
PASS at both levels (`signoff run` of each), and every project check beside
it passed: flat timing of the top with all eight routed tiles at SS and FF
in both modes (setup +14.3 ps at SS, hold +5.8 ps at FF), the scan flush at
both levels, stage balance, sink pins, the SLVT share and the four-state
reset check. Still open: 40 of the 2,400 tile inputs see more than 320 ps
of slew at SS, which the tile's view gives no limit to, and `make signoff`
has not rebuilt everything from synthesis in one run. The RTL is frozen at
bf780e1. Tile figures come from R8 (abd297c), the top's from R15f unless
marked. See runs/top_full_pass.rst.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz | tile +33.8 ps (sign-off, extracted); top +14.3 ps (sign-off, into a counter memory, an estimate); flat +14.3 ps (top to tile +61.5) | R8, R15f, R15f |
| hold | met at every corner | tile +7.8 ps at FF (sign-off); top +8.9 ps at FF in both modes (sign-off); flat +5.8 ps at FF | R8, R15f |
| management clock | 500 MHz, asynchronous | constrained; crossings bounded | R3 |
| throughput | one beat per cycle | 1.0 beats per cycle | bench test=workload |
| latency | at most 14 cycles, the same for every codeword | 6 cycles, spread 0 | every top bench run |
| results against the reference model | bit-exact | every cycle of 12 top and 5 tile runs | bench |
| stage balance (requirement 4) | within 150 ps of the tile's worst path | T2 39.4, T3 17.9, T4 10.5, T5 10.3 ps behind | R8 (routed) |
| sink pins of syndrome and locator registers (requirement 5) | at most 24 | 21 (R6 had 25 and failed) | R8 (routed) |
| SLVT share | at most 35% per level | tile 3.6%, top 9.8% of its own cells | R8, R15f |
| tile outline | 2:1 at 62% starting utilization | 90.3 x 45.1 um, 69.0% before fill | R8 |
| tile clock | sign-off clock check | insertion 225 ps SS, 129 ps FF; skew 51.6 ps; slew 23.2 ps | R8 |
| top clock | sign-off clock check | core_clk at the port registers 510 ps SS, 316 ps FF (mean); feeders within 47.8 ps of the mean; clock slew 50.3 ps at TT (limit 60) | R15f |
| top channels | at most 10 um | 5.4 um | R3 |
| south band routing | no overflow | 0 overflow at the top's global route, 17.4% used | R15 |
| static IR drop | 0.5% tile, 2.5% top | tile 0.23%; top 1.89% VDD, 2.01% VSS (sign-off, estimates: the memories' views are typical only; R13: 7.5%) | R8, R15f |
| power | | tile 5.19 mW at TT with the workload's activity; top 141.3 mW with the tiles at 5.19 mW each (sign-off, an estimate: memory power from Liberty and the stated macro figures) | R8, R15f |
| sign-off | SIGNOFF PASS at both levels | tile PASS; top PASS (whole runs, in `make signoff`); flat timing of the top passes at SS and FF in both modes | R8, R15f |

Cells: the tile has 14,607 cells after synthesis (13,949 logic cells, 3,421
flops) and 16,913 after routing (R8). The plan estimated 25,000. The queue
was set to the largest allowed depth of 24 entries, and the planned size is
corrected to the synthesized one rather than padded. The top's own logic is
about 19,400 cells after synthesis and 32,471 after placement with the
feeder rows' buffers (R3). So about 168,000 cells are placed in all, against
the 216,000 first estimated.

## What is closed and what is open

Closed:

- The specification (doc/interface.rst, doc/plan.rst) and the design review
  record (doc/design_review.rst).
- The reference model with its tests, and the generated vectors.
- The RTL of both levels at full size, with the testbenches, which pass
  design, bench, coverage and mutants at both levels. The RTL is frozen at
  commit bf780e1 (doc/plan.rst, section RTL freeze): the top's whole sign-off
  run on R13 found no miss in it.
- The tile, signed off at 1.0 GHz (R8): routed with no violation, GDS, and
  every check of the sign-off command passed. Its project checks pass on the
  routed tile: stage balance, sink pins, SLVT share and the scan flush of its
  four chains.
- The tile's surviving mutant is proved equivalent
  (`scripts/prove_mutant_key_equation`, run in CI). The top's surviving
  mutant, an inverted write clock of one counter memory, is proved to change
  no word that is used (`scripts/prove_mutant_counter_ram`, run in CI); the
  memory's own model is outside that proof (doc/plan.rst, section
  Verification).
- The top's scan flush on R13's, R15's, R15e's and R15f's final netlists:
  9 chains, 33,064 flops with the tiles'.
- The top, R15f (RTL of bf780e1, flow of 9b8cbc8, post-route ECO as of
  42c1b45): GDS, and the whole `signoff run signoff/vbus_decoder.toml`
  (every check, both modes, every corner) ended in SIGNOFF PASS: 29 checks
  passed, and frozen, antenna, rebuilt, faults and record had nothing to
  judge (record: the run wrote its figures to runs/signoff.csv).
- `make signoff` (commit e1ef3a9, `make -j2 signoff SIGNOFF_JOBS=8
  SIGNOFF_ARGS=--record`) ran every step on the built stages, which make
  kept by their keys: SIGNOFF PASS at both levels, and the project's checks
  passed: flat timing of the top with the eight routed tiles at SS and FF in
  both modes (setup +14.3 ps at SS, hold +5.8 ps at FF), the scan flush at
  both levels, stage balance, sink pins (21, limit 24), the SLVT share
  (tile 3.6%, top 9.8%) and the four-state reset check on the RTL and the
  synthesized netlists. The tile's floorplan check (utilization 64.5%
  placed, limit 75%) joined the target's checks after that run and passed
  alone on R8; it was seen to fail on a bad input (77.1%). No check of
  clock-pin slew runs beside sign-off's, since the constraints set no
  transition limit on clock pins.
- Flat timing's rule for drivers without a load was seen to fail on a bad
  input (runs/top_full_pass.rst, Flat timing of R15e).

Open:

- 40 of the 2,400 tile inputs see more than the cells' 320 ps slew at SS on
  R15f (worst 501 ps at `u_tile_0/cw_data[253]`; R15e had 674, worst
  1,091 ps). The ECO left them alone, under its 10% margin on R15's
  extraction, and routing every net again loaded them more. The tile's
  view gives its inputs no transition limit, so the sign-off electrical
  check does not see them; flat timing counts their delay and passes. A
  trial second round on R15f, outside the flow (repair on its own
  extraction, incremental route with the scan enable net on which the
  router had stopped), left no tile input above 320 ps (worst 314.4 ps) and
  setup at +14.3 ps; it is not a stage of the flow yet and is not signed
  off (runs/top_full_pass.rst, Tile inputs left slow).
- The tile's view gives each input a scalar setup and hold constraint, so
  the slew at a tile's pin does not enter the top's own timing; only flat
  timing charges for it (runs/top_full_pass.rst, Flat timing of R15e).
- `make signoff` has not rebuilt both levels from synthesis in one run: its
  run above kept the built stages, whose keys (the content of their inputs)
  equal the committed files'; they were built by earlier runs
  (runs/README.rst).
- Duplicates to be merged the next time the tile is rerun, since each merge
  changes the signed-off tile's stage keys: the scan-enable buffer block of
  the two enable.tcl files, the chain loop of flow/lib/chain.tcl and
  flow/lib/stitch.tcl, the flop-keeping lines of the two synth.tcl files, and
  the stage rules of the top's rules.mk and the tile's Makefile. The
  four-state benches (tb/xcheck) repeat the port lists and clock lines of
  the sign-off benches, which are frozen with the RTL.
- The flow constraints' comment on the scan inputs speaks of the shift
  mode's port budgets, but the file sets a 400 ps input delay at the
  functional clock; the comment is wrong, and the file is in the tree
  stage's key.

## Building

The tools are the ones installed on the machine: the sign-off command
`signoff`, which the project needs for every check it names, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, SymbiYosys with
Yices, Verilator, Icarus Verilog and Python 3 with pytest. `.ci/run` installs what is missing.

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the model's tests and a check that the committed
vectors match the generator, the proofs of the surviving mutants, the
tile flow through global placement with
`signoff --early` on it and the floorplan and scan target check, and the
top's synthesis with `signoff --early` on its netlist.

Other targets: `make tile-place`, `make tile-cts`, `make tile-grt`,
`make tile-final`, `make tile-views` (SS, FF and TT, a session each),
`make tile-targets` and `make tile-final-targets` (requirements 4 and 5 and
the SLVT share), `make tile-scan` (scan flush), `make top-place`,
`make top-cts`, `make top-route`, `make top-final`, `make top-eco` (the
post-route ECO, whose result sign-off reads), `make top-scan`,
`make flat-timing`, `make check-x` (the four-state reset check) and
`make signoff` (everything, outside CI; `SIGNOFF_ARGS=--record` writes the
figures to runs/signoff.csv, `SIGNOFF_JOBS` sets each run's jobs). Results go to build/, which is not
committed.
