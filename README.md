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

![Routed top (R17): eight tiles in a row, the west end and the south band](runs/pictures/top_routed.png)

Both levels are signed off at 1.0 GHz. R17, a rebuild of both levels from
an empty build folder at commit 603ad6a, passed the whole `signoff run` of
the tile and of the top (SIGNOFF PASS at both, recorded in
runs/signoff.csv), and every project check passed on it: flat timing of the
top with the routed tiles, the scan flush of all nine chains, the four-state
reset check, the floorplan checks and the requirement targets. The tile came
out as in R8, with the same figures. Release 1.0 is R17 at commit
94657ed: `signoff run --release` gave SIGNOFF PASS at both levels, and
`make handoff` wrote the hand-off views of both levels from a clean tree
and read them back. The RTL is frozen at bf780e1. Figures below come from R17
unless marked, and those that rest on the memories' typical-only views are
estimates.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz | tile +33.8 ps (sign-off, extracted); top +10.2 ps (sign-off); flat +0.6 ps (top to tile) | R17 |
| hold | met at every corner | tile +7.8 ps at FF (sign-off); top +10.1 ps at FF in both modes (sign-off); flat +6.7 ps at FF | R17 |
| management clock | 500 MHz, asynchronous | constrained; the sign-off crossings check passes (377 crossings) | R17 |
| throughput | one beat per cycle | 1.0000 beats per cycle over 2,933 beats of sustained traffic with clustered bond faults, on the RTL and on the final netlist (seeds 1 to 3 and all ones); the power activity is that final-netlist run (runs/workload.rst) | R17 sign-off: bench and gatesim final, test=workload |
| latency | at most 14 cycles, the same for every codeword | 6 cycles, spread 0, on the RTL and the final netlist | R17 sign-off, test=workload; every top bench run |
| results against the reference model | bit-exact | every cycle of 12 top and 5 tile runs; under the sustained workload all 288 counter words, 24 status counts and 136 log records equal the model's, on the RTL and the final netlist | bench, gatesim (R17 sign-off of both levels) |
| stage balance (requirement 4) | within 150 ps of the tile's worst path | T2 39.4, T3 17.9, T4 10.5, T5 10.3 ps behind | R17 (routed) |
| sink pins of syndrome and locator registers (requirement 5) | at most 24 | 21 (R6 had 25 and failed) | R17 (routed) |
| SLVT share | at most 35% per level | tile 3.6%, top 9.9% of its own cells (4,972 of 50,127) | R17 |
| tile outline | 2:1 at 62% starting utilization | 90.3 x 45.1 um, 69.0% before fill | R17 |
| tile clock | sign-off clock check | insertion 225 ps SS, 129 ps FF; skew 51.6 ps; slew 23.2 ps | R17 |
| top clock | sign-off clock check | core_clk at the port registers 495 ps SS, 304 ps FF (mean); port registers within 47.3 ps of the mean; clock slew 38.7 ps at TT (limit 60) | R17 |
| top channels | at most 10 um | 5.38 to 5.43 um | R17 |
| south band routing | no overflow | 0 overflow at the top's global route, 17.76% used | R17 |
| static IR drop | 0.5% tile, 2.5% top | tile 0.378% VDD, 0.345% VSS at its sustained power; top 1.87% VDD (13.1 mV), 2.01% VSS (14.1 mV), both at counter memories, with the tiles at their sustained 10.26 mW and the power over the workload's traffic; 9.0 mV at most on VSS in the south band (sign-off, estimates: the memories' views are typical only) | R17 |
| power | | tile 10.26 mW at TT under sustained traffic with clustered bond faults; top 203.2 mW over its 2,920 ns of traffic with the tiles at 10.26 mW each (sign-off, estimates: memory power from Liberty and the stated macro figures) | R17 |
| sign-off | SIGNOFF PASS at both levels | tile PASS and top PASS, both rebuilt from an empty build folder and recorded in runs/signoff.csv, and again with `--release` at 94657ed; signoff/pending is empty; flat timing of the top passes at SS and FF in both modes | R17 |

Cells: the tile has 14,607 cells after synthesis (13,949 logic cells, 3,421
flops) and 16,913 after routing. The plan estimated 25,000. The queue
was set to the largest allowed depth of 24 entries, and the planned size is
corrected to the synthesized one rather than padded. The top has 28,370
cells of its own after synthesis (26,606 logic cells) and 50,662 placed
after routing, with the feeder rows' buffers, the clock trees and the
repairs (R17). So about 186,000 cells are placed in all (eight tiles of
16,913 and the top's 50,662), against the 216,000 first estimated.

## What is closed and what is open

Closed:

- The specification (doc/interface.rst, doc/plan.rst), the design review
  record (doc/design_review.rst) and the integration notes
  (doc/integration.rst).
- The reference model with its tests, and the generated vectors.
- The RTL of both levels at full size, with the testbenches, which pass
  design, bench, coverage and mutants at both levels. The RTL is frozen at
  commit bf780e1 (doc/plan.rst, section RTL freeze).
- The tile, signed off at 1.0 GHz (R17, with the same figures as R8):
  routed with no violation, GDS, and every check of the sign-off command
  passed. Its project checks pass on the routed tile: stage balance, sink
  pins, SLVT share and the scan flush of its four chains.
- The tile's surviving mutant is proved equivalent
  (`scripts/prove_mutant_key_equation`, run in CI). The top's surviving
  mutant, an inverted write clock of one counter memory, is proved to change
  no word that is used (`scripts/prove_mutant_counter_ram`, run in CI); the
  memory's own model is outside that proof (doc/plan.rst, section
  Verification).
- The top, signed off at 1.0 GHz (R17): rebuilt with the tile from an empty
  build folder, routed with no violation, two ECO rounds, GDS, and every check
  of the sign-off command passed. Flat timing with the routed tiles passes at
  SS and FF in both modes, the four-state reset check passes, and the
  floorplan check passes every item.
- The top's scan flush on R17's final netlist: 9 chains, 33,064 flops with
  the tiles'.
- Tile input slew at its cause: the tile's views carry a transition limit on
  every data input at each corner, the tightest limit of the cell pins that
  the input drives less its own wire's slew (316.1 to 319.9 ps on R17), so
  that the top's repair and the sign-off electrical check both judge the
  tile pins. On R17 no tile input is over its limit. The check was seen to
  fail on R15f, built before the limits (41 pins at SS, worst 500.8 ps;
  runs/closure.rst).
- The views' scalar input constraints: `write_timing_model` has no option
  for transition tables, and on R15f's ten slowest tile inputs the view was
  38 to 56 ps optimistic for setup against flat timing. Flat timing of the
  top with the routed tiles therefore stays the gate for paths across the
  tile boundary (doc/plan.rst, doc/integration.rst, runs/closure.rst).
- The top's floorplan check, `scripts/check_floorplan vbus_decoder`, runs in
  `make signoff` (`make top-check`): tiles in one row and in order, channels,
  west end, halos, pin sides, routing layers and the scan chains. It was seen
  to fail on bad inputs. On R17 it passes every item: the placement step
  removes the buffers that global placement kept inside the configuration
  unit and spreads the unit's cells over the west end's logic strip before
  its repair (runs/closure.rst, R16a to R16d).
- The incremental ECO route: the cause of DRT-1231 was found in the database
  (a kept wire cut on a gcell line on its pin, past the last access point),
  and such nets are now routed again with the changed ones. The two ECO
  rounds are stages of the flow; the second routes nothing when nothing
  changed, and a round that still stops on DRT-1231 runs once more with
  every net routed again and says so in its log.
- Duplicates merged: the scan-enable buffering, chain linking and scan-out
  tie removal live once in flow/lib/stitch.tcl, the flop-keeping lines once
  in flow/lib/keep_flops.tcl, and one stage rule serves both levels. The
  flow constraints' comment on the scan inputs is corrected.
- `make handoff` writes the hand-off views of both levels (GDS, abstract
  LEF, Liberty at SS, TT and FF, routed and LVS netlists, SPEF per corner,
  SDC per mode, a manifest) and `scripts/check_handoff` reads them back; on
  R8 and R15f it passed and failed on a dropped LEF pin and a renamed
  Liberty cell, and on R17 at 94657ed it passed. `make release` runs
  `make signoff` and then `make handoff`.
- The sign-off power windows: the tile's power comes from its sustained
  run with clustered bond faults, the top's from its 2,920 ns of traffic
  (runs/workload.rst).
- The top's static drop at that power: the M5 straps of the top's grid
  stand one of each rail every 5.4 um, which halved the drop in the south
  band (18.2 mV on VSS with the former 10.8 um, on a rebuild of e21421e;
  9.0 mV on R17). The worst drop is now at the counter memories, 2.01% on
  VSS against the top's 2.5% (doc/plan.rst, section Power).

Open:

- R17 ran the targets of `make signoff` one after another (the tile's
  stages and views, its sign-off, the top's stages and ECO rounds, the top's
  sign-off, the project checks), not as the single `make signoff` or
  `make release` command.
- Flat timing of R17 at SS passes by 0.6 ps on a path from the top into a
  tile; the sign-off run, which times the tiles by their views, reads more
  (table above). A change of the top's placement or of the tile can turn
  the flat check, which stays the gate for paths across the tile boundary.
- The four-state benches (tb/xcheck) repeat the port lists and clock lines of
  the sign-off benches, which are frozen with the RTL.
- The memories have typical-only timing and power views, so every figure
  that rests on them is an estimate. Only shifting is checked on the scan
  netlists; no capture patterns are generated.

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
`make flat-timing`, `make check-x` (the four-state reset check),
`make tile-check` and `make top-check` (the floorplan checks),
`make signoff` (everything, outside CI; `SIGNOFF_ARGS=--record` writes the
figures to runs/signoff.csv, `SIGNOFF_JOBS` sets each run's jobs),
`make handoff` (the hand-off views and their check) and `make release`
(`make signoff`, then `make handoff`). Results go to build/, which is not
committed.
