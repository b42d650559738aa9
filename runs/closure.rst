Closure of the slow tile inputs and the clean rebuild
=====================================================

R15f passed the whole sign-off run at both levels on stages that earlier runs
had built, with 40 of the 2,400 tile inputs above 320 ps of slew at SS and a
full reroute in its ECO. These notes record what was changed at the cause of
each, and the clean rebuild that follows (R16).

Tile input limits in the views
------------------------------

``write_timing_model`` gives the tile's inputs no transition limit, so neither
the top's repair nor the sign-off electrical check judged the edge at a tile
pin. The views now carry a ``max_transition`` on every data input at each
corner: the tightest limit among the cell pins that the input drives inside
the tile, less the slew that its own wire adds. Every data input of the tile
drives one ``BUFx2``, whose limit is the library's 320 ps, so the limits come
out at 316.1 to 319.9 ps at SS and at FF (R8, 297 inputs; the clock input is
held by the clock slew limit instead).

The sign-off electrical check of R15f (``--only parasitics,electrical``),
run with these views in place of the old ones, now fails where it passed::

    FAIL  electrical   9 of 13 items passed, 295 s
        fail slew/func/SS: 41 pins over; worst u_tile_0/cw_data[253] 0.5008 ns (at most 0.3199)
        fail slew/func/FF: 9 pins over; worst u_tile_0/cw_data[253] 0.4378 ns (at most 0.3199)

Scalar input constraints against flat timing
--------------------------------------------

The views give each input one scalar setup and hold value.
``write_timing_model`` (OpenSTA 3.1.0) evaluates each input check once, at
the slew that the session gives the port (an ideal edge here) and with the
derates set aside, and has no option for transition tables. We timed R15f's
ten slowest tile inputs at SS func twice, with the top's parasitics, once
through the views and once flat with the routed tiles and their SPEF (three
of the ten shown, slack in ps):

=====================  =========  ===========  ===========  ==========  ==========
pin                    slew (ps)  setup, view  setup, flat  hold, view  hold, flat
=====================  =========  ===========  ===========  ==========  ==========
u_tile_0/cw_data[253]  501 / 472  256.6        206.2        465.9       502.6
u_tile_0/cw_data[88]   488 / 465  598.5        543.0        197.5       233.8
u_tile_6/cw_data[24]   367 / 344  301.5        263.1        430.4       450.8
=====================  =========  ===========  ===========  ==========  ==========

Over the ten pins the view is 38 to 56 ps optimistic for setup, and 37 to
51 ps of that is the input buffer's delay at the slow edge (47 to 78 ps,
against 16 to 20 ps at the view's ideal edge), found by giving the buffer
the view's input slew in the flat session. For hold the slow edge adds 44 to
56 ps, while the view's ideal clock edge at the tile pin and its missing
derate leave it 19 to 25 ps optimistic. At ``u_tile_0/cw_data[5]``, with a
35 ps edge, the view gives 78.7 ps of hold and flat timing 65.9 ps. Flat
timing therefore stays the gate for paths across the tile boundary. FF and
the shift mode were not run in this comparison.

DRT-1231 in the incremental ECO route
-------------------------------------

Both incremental ECO routes so far (R15's first ECO and the trial round on
R15f) stopped in the third pass::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin g_counter\[7\].u_update/bypass_word\[36\]$_DFF_P_/SE does not have access point

No cell near that register was new, moved or resized (the nearest new cell
is 64 um away), and ``pin_access`` on the trial's checkpoint gave the same
15,665 access points as R15f. The kept wire of the scan enable net
(``net34800``) leaves the pin's M2 bar from its easternmost access point at
x = 53.001 um and is cut at x = 53.010 um, which is a gcell line (570 dbu
pitch). A third-pass worker box starts on that line. It holds the wire
piece that touches the pin but none of the pin's access points, and the
router's search-and-repair stops there when the box has a marker to repair.
The ECO now routes such nets again with the changed ones: a kept net loses
its wires when its wire has a point on one of its own pin shapes, on a gcell
line and off the pin's stored access points. On the trial round that adds
18 nets (net34800 among them) to the 228 changed ones. The rule has not yet
run through a whole detailed route; R16's ECO is its first. Should a round
still stop on DRT-1231, the flow runs it once more with every net routed
again (``ECO_REROUTE_ALL=1``), keeps the first log as
``6_eco_incremental.log`` and writes ``FLW-0969`` at the head of the round's
log, so that an unattended rebuild goes on and the record shows which way
it went.

Configuration unit at the west end
----------------------------------

The top's floorplan check (``scripts/check_floorplan vbus_decoder``) passed
every item on R15 and R15f except one::

    FAIL  west_end_u_cfg_unit    1751 of 6327 cells east of tile 0, the farthest at x 790.45 um

The placer had put the per-tile status registers and counters beside their
tiles, most of them in the south band under tile 0. The placement step now
moves every such cell back to the west end before its repair. On R15's
placed database one round moved them all, with 3% more wire length and a
largest move of 13.5 um at legalization. The check was seen to fail on bad
inputs as well: tiles 3 and 4 swapped with a bond pin moved north
(``tile_order``, ``pin_sides``, ``l2_above_tiles``), the channel between
tiles 0 and 1 widened to 12 um (``tile_channels``), chain 6 cut and an M8
segment added to a signal net (``scan_chain_6``, ``routing_layers``), and a
missing database.

Power sources
-------------

The top's sign-off configuration had bond points for 44 of the 45 VDD straps
on M9. ``flow/vbus_decoder/power_sources.tcl`` writes 540 points from the
floorplan, six of them on the strap at x = 895.28 um, which the file now
carries.

The clean rebuild (R16)
-----------------------

R16 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone whose build
folder starts empty, run in steps (the tile to its views, then the tile's
sign-off and checks beside the top's stages, then the top's sign-off and
checks). A first attempt (tile stages of commit 3713248) reproduced R8's
tile through global route and then stopped when its machine was replaced,
with every build folder. R16 was started again on the new machine from an
empty folder at commit 8aa62c7 (``make tile-final`` from 19:31 UTC; the
tile's flow inputs are the same at every later commit named here).

The tile
~~~~~~~~

Synthesis to GDS took one hour, 43 minutes of it in detailed routing on 8
threads. Every figure equals R8's: 14,607 cells after synthesis, 16,913
placed, 64.5% utilization after placement, detailed-route violations 5,336,
770, 624, 36, 11, 11 and 0, and 96,488 um of wire. ``signoff run
signoff/rs_tile.toml --record`` (commit e13699d) ended::

    PASS  electrical   13 of 13 items passed, 78 s
    PASS  slack        30 of 30 items passed, 79 s
    PASS  power        3 of 3 items passed, 260 s
    PASS  ir           2 of 2 items passed, 304 s
    PASS  drc          3 of 3 items passed, 374 s
    figures: synth_cells=14607 die_area_um2=4360.7 core_area_um2=4073.5 cell_area_um2=2792.7 wire_length_um=96488 power_mw=10.261 period_ns=1 setup_slack_ns=0.033756 hold_slack_ns=0.007803 timed_endpoints=14304 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rs_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The lock was not applicable in the clone, which has no copy of the locked
limits beside it; ``signoff lock`` in the main checkout passed. The power
figure is the sustained run's (10.26 mW; R8 recorded 5.19 mW on the earlier
workload setting). The project's checks on the final tile
(``make tile-final-targets``, ``make tile-scan``, ``make tile-check``)::

    T2  slack   429.6 ps, arrival  499.0 ps, codeword_q[83]$_DFF_P_/QN -> u_syndrome/syndrome_q_copy[90]$_DFF_P_/D, 39.4 ps short of the worst, PASS
    T3  slack   408.2 ps, arrival  533.4 ps, u_syndrome/syndrome_q_copy[45]$_DFF_P_/QN -> u_key_equation/lambda1_tower_q[0]$_DFF_P_/D, 17.9 ps short of the worst, PASS
    T4  slack   400.8 ps, arrival  540.3 ps, u_key_equation/lambda1_q_copy[34]$_DFF_P_/QN -> u_root_search/uncorrectable_q$_DFF_P_/D, 10.5 ps short of the worst, PASS
    T5  slack   400.6 ps, arrival  536.1 ps, u_root_search/product0_q[7]$_DFF_P_/QN -> u_correct/out_data[91]$_DFF_P_/D, 10.3 ps short of the worst, PASS
    stage_balance: PASS
    sink_pins: 368 registers, most sink pins 21 at u_key_equation/lambda1_tower_q\[7\]$_DFF_P_, limit 24
    sink_pins: PASS
    slvt_share_pct 3.6 (611 of 16913 cells), limit 35
    SCAN FLUSH PASS: 4 chains, 3421 flops, shift cycles 920 on core_clk

and the floorplan check passed all 21 items. These are requirement 4 (stage
balance: every stage within 150 ps of the worst path) and requirement 5 (at
most 24 sink pins on a cloned syndrome or locator register) on the routed
tile with its extracted parasitics at SS.

The top, first attempt (R16a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top started at 20:33 UTC on the tile's views. After the tree, setup
missed by 633 ps at SS (TNS -3,978 ps) and by 229 ps at FF, on the paths
from the eastern tiles' flags into the configuration unit::

    397.5  397.5   clock network delay (propagated)
    368.7  766.2 v u_tile_7/out_valid (rs_tile)
     65.3  831.5 v u_cfg_unit/wire26251/Y (BUFx6f_ASAP7_75t_SL)      x 723.8 um
      ...
     30.8 1275.9 v u_cfg_unit/_10617_/Y (AND3x4_ASAP7_75t_SL)        x  96.9 um
     92.5 1408.1 v wire26215/Y (BUFx6f_ASAP7_75t_SL)                 x 282.9 um
     85.8 1679.5 v wire26117/Y (BUFx6f_ASAP7_75t_SL)                 x 693.2 um
    118.1 2044.3 v wire26210/Y (BUFx12f_ASAP7_75t_SL)                x 262.0 um
           -633.0   slack (VIOLATED)

The flag runs from tile 7 (x 811 um) west to its gate at the west end, then
east again to 693 um and back west to its register. The placement step had
moved the unit's cells west after the placement repair, and the repair's
buffers on the nets between them (named at the top, outside the unit) stayed
where the cells had been. The run was stopped after the tree. The unit now
moves before the placement repair (``flow/vbus_decoder/resize.tcl``, a
hook ahead of ``repair_design``), so that repair buffers each wire from a
tile where it runs; after the repair only the unit's own synthesized cells
are held west, and the floorplan check counts those and reports repair's
buffers on the unit's wires apart (it still fails when a synthesized cell
of the unit is moved east). The top was started again from synthesis at
commit 9fffc68 (21:03 UTC), since the hook is set in the flow's
configuration.

R16b, that second attempt, read -379 ps of setup at SS after placement, on
the same flags. The unit's gate and register now stood side by side at the
west end, yet the path between them ran through a chain of buffers out to
607 um and back. The chain hung on ``place20337``, one of the buffers that
timing-driven global placement keeps: it sat between two of the unit's own
cells, was named at the top and so had not moved with them. Before the unit
moves, the placement step now removes every such buffer whose nets touch
only the unit's own cells and other such buffers (1,238 of them), and the
repair that follows buffers the nets where they now run. Trial on R16b's
global placement, through the repair and detailed placement: setup at SS
+43.5 ps at placement (ideal clocks), the worst path now the unit's
``correct_en`` out to tile 7. R16c, the third attempt, started at commit
69c0621 (21:19 UTC) from the kept synthesis and floorplan.

R16c met timing through global route (setup +2.9 ps at SS after the tree
and +27.1 ps at global route, hold +7.6 ps at FF, no overflow, 17.94% of
the routing resources used), but its detailed route converged far more
slowly than R15's::

    R15    11,856    932    435     12      0
    R16c   22,129 10,743 10,466  8,458  7,561   (passes 0 to 4)

The global router's congestion report named vertical overflow at
(89.5, 55.3) um on nets of the configuration unit. The placement picture
of the west end showed why: the 1,732 cells of the unit that global
placement had put under tile 0 (247 um2 at y 40 to 60 um) were all moved to
one point 20 um west of tile 0 and legalized into a diamond of full rows
there. Its densest 8 um bins held 96 to 99% cells, against at most 69%
anywhere else west of tile 0. R16c was stopped in its sixth pass. The unit's
cells are now spread over the west end's logic strip (x 46 to 112 um, 50 um
of height around their own rows) by their rank in x and in y, and then
legalized. Trial on R16b's global placement: densest bin 69%, setup
+44.2 ps at SS at placement, and the floorplan check passed every item of
the placed top. R16d, the fourth attempt, started at commit 10f7d26
(23:27 UTC) from the kept synthesis and floorplan.

R16d read +44.2 ps of setup at SS after placement; after the tree -6.6 ps
at SS (into counter memory 5's write address) with 2,589 hold buffers and
hold +5.9 ps at FF; after global route, with 732 more hold buffers, +18.1 ps
at SS and +5.9 ps at FF, no overflow, 17.50% of the routing resources used.
Its detailed route began at 00:28 UTC. Its first pass left 11,943
violations, against R15's 11,856 and R16c's 22,129, which points to the
crowded block as R16c's cause. The run did not end: the machine that ran
it was replaced during the detailed route, and its build folder was lost
with it. The later passes, the ECO rounds, the top's sign-off and the
project checks of the top were not run and wait for a new rebuild.

The rebuild at sustained power (R17)
------------------------------------

Once the sign-off power window held the workload's sustained traffic and
the tiles counted at their own sustained 10.26 mW, a rebuild of commit
e21421e from an empty build folder failed the top's sign-off on three items
that the pending list did not hold::

    vbus_decoder:ir:drop/VSS: 2.5931 % (at most 2.5), 18.2 mV at place21003 (526.716, 54)
    vbus_decoder:record:cell_area_um2: 6542.4, recorded as 6258.5 (within 125)
    vbus_decoder:record:power_mw: 203.18, recorded as 141.31 (within 2.83)

The two record items are figures that changed with the flow and the power
window since R15f was recorded. The drop is a fault of the grid: the worst
point lay in the south band's top row under tile 4, 3 um from a power bond,
so the current's path through the mesh was not the limit, but the way from
the rails to the mesh was. With M5 straps of each rail every 10.8 um a cell
could sit 5.4 um along its rail from its strap. An estimate on a trial
placement (doc/plan.rst, section Power) placed both rails' worst core-row
drop there and halved it with a strap of each rail every 5.4 um, which the
grid now has (commit 603ad6a).

R17 rebuilt both levels from an empty build folder at commit 603ad6a. The
tile (02:16 to 03:22 UTC) came out as R16 and passed its sign-off again with
the same figures. The top started at 03:24 UTC:

====================  =========  ===========  ==============================
stage                 setup SS   hold FF      other
====================  =========  ===========  ==============================
placement             +44.2 ps   .            congestion estimate 16.90%,
                                              no overflow
clock tree            -6.6 ps    +5.9 ps      2,589 hold buffers
global route          +28.7 ps   +5.7 ps      17.76% used, no overflow
detailed route        .          .            12,267, 1,144, 685, 1, 0
                                              violations in 42 minutes
final (extracted)     +2.4 ps    -1.0 ps
ECO round 1           +12.3 ps   +10.0 ps     302 cells added, 1 resized
ECO round 2           +10.2 ps   +10.0 ps     8 cells added, 25 nets routed
                                              again
====================  =========  ===========  ==============================

The stages' timing is the flow's own, with extracted parasitics from the
final stage on. The ECO rounds ended at 06:43 UTC.

The sign-off run of the top (``make signoff-top`` with ``--record``) gave
SIGNOFF PASS: setup +10.2 ps at SS and hold +10.1 ps at FF in
both modes, no tile input over its slew limit (the electrical check passed
all 13 items, so its pending row was removed), drc and lvs clean, and the
static drop within the top's 2.5%::

    ir/VDD  1.87% (13.1 mV) at g_counter[0].u_cnt_ram/u_macro (5.26, 20.21)
    ir/VSS  2.01% (14.1 mV) at g_counter[5].u_cnt_ram/u_macro (17.94, 95.14)

In the south band the worst drop is now 7.5 mV on VDD and 9.0 mV on VSS
(place21750 at 524.56, 54.00, beside the point that read 18.2 mV before).
Power over the workload's traffic is 203.2 mW with the tiles at
10.26 mW each, and the top's own cells take 6,524.7 um2; both figures are
recorded in runs/signoff.csv. Flat timing with the routed tiles passes at
SS and FF in both modes, setup by 0.6 ps at SS on a path from the top into
a tile and hold by 6.7 ps at FF; the scan flush of all nine chains, the
four-state reset check, both floorplan checks and the requirement targets
pass as well.

Release 1.0 (R17)
-----------------

At commit 94657ed, whose flow inputs are those of 603ad6a, on R17's
databases with a clean tree:

- ``make handoff`` (09:34 to 09:48 UTC) wrote the views of both levels, 106 s
  for the tile and 416 s for the top, and ``scripts/check_handoff`` passed
  every item; both manifests give commit 94657ed and a clean tree::

      PASS  vbus_decoder  manifest   12 files match, commit 94657ed950eb, tree clean
      PASS  vbus_decoder  link       vbus_decoder.v: 50679 instances, each with Liberty; 16 ports unused
      PASS  vbus_decoder  sdc_func   read on the netlist at ss, slack 10.2 setup 29.9 hold (not judged here)
      handoff check: PASS

- ``signoff run signoff/rs_tile.toml -j 6 --release`` (09:36 to 09:46 UTC),
  then ``signoff run signoff/vbus_decoder.toml -j 8 --release`` (09:46 to
  10:27 UTC)::

      SIGNOFF PASS rs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      SIGNOFF PASS vbus_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  The top's levels check passed on the tile's report of the run before it.
  Both runs' figures equal R17's recorded ones (record passed 14 and 18
  items), and neither was run with ``--record``.
