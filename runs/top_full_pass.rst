Top full pass
=============

R9 to R12 are the top's clock trees on the top of commit bf780e1 (event
port register slice) with the views of the routed tile of R8 (insertion
228.8 ps at SS). R12 went on to detailed routing. Slack is at SS from
placement parasitics unless a line says otherwise, and hold is at FF.

Event ready path
----------------

R7 missed setup by 164 ps on ``event_ready`` into tiles 6 and 7, decided at
the west end and 800 um from them. Each event port now meets a two-entry
register slice at the top (``rtl/event_slice.sv``), whose ready to the tile
comes from a register. After the trees below no path of the event ports is
among the failing ones. The model got the slice and tests for it, and the
top's drop rates are unchanged. The top bench, coverage and mutants passed on
it (one survivor, the one of R7).

Clock trees
-----------

=====  ==========================================  ================================================
run    tree                                        result after the tree
=====  ==========================================  ================================================
R9     stock builder, its long-wire repair left    west-end leaves at 880 to 920 ps against a band
       out, wires buffered by the builder every    at 575 to 650 ps; stopped in hold repair
       80 um
R10    two trees, the west end fed by a trunk of   registers at 500 to 740 ps; hold met with 2,666
       repeaters, the band from the pin, the band  buffers (HB cells); setup -97.1 ps from a band
       delayed to the west's mean                  register 238 ps late into a west-end counter
R11    five regions (west end, four stretches of   registers at 590 to 650 ps in every region
       the band two tiles wide), each with its     (gated ones at 560); setup -5.4 ps, hold +26.0
       own tree from a spine of BUFx12f every      / +10.2 ps with 643 hold buffers; tiles 4 and 5
       80 um, balanced by delay buffers ahead of   42 and 81 ps after their target
       each root; tiles joined to the spine
R12    R11 with the tiles' reach estimated at 0.8  setup -4.4 ps (TNS -7.6), hold +24.9 / +10.1
       ps/um instead of 0.48                       ps with 772 hold buffers; tile pins -7 to +35
                                                   ps from their target (389.1 ps)
=====  ==========================================  ================================================

The stock builder builds one H-tree over the whole core. The core is 898 um
by 114 um, and the registers sit in the dense west end and in thin rows along
the south band. The tree stopped branching where a node had 15 clusters or
fewer and hung those clusters on the node directly, up to 250 um away
(``clknet_5_12_0`` at x = 279 um drove 34 leaves at x = 28 to 102 um in R9).
In R7 the flow's long-wire repair had put one SLVT BUFx24 on such a net,
which still left the west end 90 to 150 ps late. Regions of at most 200 um
keep every leaf near its branch point.

The hold delay cells (HB1xp67 to HB4xp67) are freed for the tree stage's
repair only. With them R12 needed 772 hold buffers, against R7's 9,102 that
stopped at the buffer limit.

Global route
------------

R12's global route had no overflow, 17.27% of the capacity and 1,077,454 um
of wire. Its repair with global-route parasitics left -93.7 ps on the reset
pin of tile 7 (three endpoints, TNS -227 ps); from placement parasitics the
same database reads +13.8 ps at SS and +27.0 ps of hold, which passes the
route gate of -50 ps.

The path shows the cause. Synthesis merged the per-tile, counter, feeder, log
and configuration reset registers, equal by construction, into one register
at the west end, which drives tile 7's reset pin through about 650 ps of
repeated wire:

::

   624.4  cfg_reset_n$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
   698.9  cfg_reset_n$_DFF_P_/QN
   711.9  _02_/Y (INVx11_ASAP7_75t_SL)
  1239.5  place21016/Y (BUFx12f_ASAP7_75t_SL), after five more repeaters
  1275.7  u_tile_7/reset_n (rs_tile)
  1181.4  data required time (tile setup 158.6 ps at its reset pin)
   -94.3  slack (VIOLATED)

The tile's synthesis keeps every flop for this reason, and the top's did
not. The top's synthesis now keeps them too (R13).

Detailed route of R12
---------------------

R12's detailed route (10 threads) went from 11,653 violations after the
first iteration to 1,225, 684 and 136, and then stayed at 133 for 27
iterations and at 71 after the guides were widened. All 71 were on M5 at
y = 56.05 um, the tiles' south edge, shorts and spacing between VDD and the
nets into the tiles' ``cw_data`` pins:

::

   violation type: Short
     srcs: net:beat_data\[516\] net:VDD
     bbox = (138.8160, 56.0530) - (138.8400, 56.0800) on Layer M5

The tile's ``cw_data`` pins stand on M5 at its south edge, 0.36 um apart.
The core grid's VDD straps on M5 (every 10.8 um) run up to the M8 strap along
the tiles' edge and end 0.03 um inside the tile. A pin right above a strap
can only be reached on M5 from below, through the strap. The route was
stopped at its 40th iteration, so R12 has no routed database.

Before R13's detailed route, ``flow/vbus_decoder/route.tcl`` cuts each such
strap back to 0.5 um below the tiles and removes its via stack to that M8
strap (67 straps, 268 shapes). The straps keep their vias to the rails and to
the M8 straps further south.

R13
---

R13 is R12 with the top's synthesis keeping every flop. After the tree:
setup -4.5 ps (TNS -16.5) at SS, hold +24.7 ps at SS and +9.2 ps at FF with
1,089 hold buffers. Global route: no overflow, 17.22% of the capacity,
1,071,292 um of wire; the repair with global-route parasitics left -14.0 ps
on two configuration counters (R12: -93.7 ps on tile 7's reset pin). From
placement parasitics the global-routed database reads +18.0 ps of setup and
+24.7 / +9.2 ps of hold.

Detailed route, 10 threads: 10,342 violations after the first iteration,
then 855, 376, 14 and 0 after the fifth, in 66 minutes with 27.8 GB at
peak; 996,407 um of wire and 433,632 vias, no antenna violation. The cut
straps left nothing for the router at the tiles' edge.

Finishing
---------

The first GDS merge of R13 stopped on an empty ``rs_tile`` cell, since the
flow was not given the tile's GDS; the final stage now passes it. The
sign-off command could not read R13's netlist at first: the spine's nets had
the names of their repeaters (``core_clk_spine_east_1``), which a Verilog
reader refuses. The ten nets of R13's final database were renamed by a
one-off command (``core_clk_east_spine_1`` and so on, no other change), and
the flow now names them so itself. R13 is therefore the flow of a10d054 plus
that rename.

Whole sign-off of R13
---------------------

``signoff run signoff/vbus_decoder.toml`` ran on R13 up to the sdc check
before the machine's session ended. Drc, ir, gatesim and mutants were then run
on a frozen copy of R13's final files (``--only``, their own out folders), and
structure again once the unread inputs were listed.

============  ==============================================================
check         result
============  ==============================================================
size          pass
placement     pass
design        pass
equiv         pass (compared with scan_en = 0)
parasitics    pass
corners       pass
lvs           pass
grid          pass
rtl           pass
bench         pass, 16 of 16
coverage      pass
power         pass
macros        pass
routing       pass
macros        pass
exceptions    pass
constrained   pass
sdc           pass
gatesim       pass, 24 of 24
mutants       pass, one survivor (an inverted write clock of one counter
              memory, proved harmless by ``scripts/prove_mutant_counter_ram``)
structure     fail: 16 unread inputs, mgmt_req_data bits that the
              specification ignores; pass once listed under [[allow]]
crossings     fail: scan chain 8 ends on the first stage of the early core
              reset synchronizer; the Gray pointer entry still named the
              binary top bits (corrected in the configuration)
electrical    fail: slew 0.478 ns at SS on 254 feeder pins (limit 0.32), one
              pin at 0.415 ns at TT and FF; scan_in[0] to [3] unbuffered
slack         setup -30.3 ps at SS (7 endpoints, tile 7's event_data into its
              slice); hold -30.6 ps at FF (114 endpoints, feeders into tile
              3's cw_data); shift hold -45.8 ps (scan_in[4])
clocks        fail: clock slew 170 ps at TT (limit 60) at tile_reset_n[2], [4],
              [0] and the feeder's beat_valid register
ir            fail: 7.5% on VDD, 6.7% on VSS (limit 2.5%), at the counter
              memories
drc           fail: 219 markers of M6.W.2 (M6 wider than 0.64 um across its
              track) in the 216 of 1,080 windows that the deck ran on; the
              run took 85 minutes
============  ==============================================================

Causes, from the reports:

- Slack. In the extracted layout the tiles' clock pins came 54 to 84 ps later
  at SS than the flow's placement estimate, the region roots 37 to 64 ps and
  the registers 13 to 51 ps (tile 3 at FF: 282.4 ps against 226.8 ps). The
  spine lost about 13 ps a stage. One join to tile 3 ran beside the feeder's
  buses with 15 fF of coupling and 1.4 kOhm of wire. A late tile clock costs
  hold at the tile's inputs and setup from its outputs, which are the misses.
  The west end's registers, captured by scan_in[4] and two bond inputs, came
  51 ps late against the mean's 13 ps.
- Slew. The feeders' inverters drive the long cw_data nets (69 fF on
  beat_data[1140] at SS, half of it coupling), which repair had sized by an
  estimate without coupling.
- Clock slew. The tile_reset_n registers stand above the tiles, beside the
  tiles' north-edge reset pins, 80 to 145 um from the leaves that the tree
  builder hung them on.
- IR drop. Each counter memory draws 9 mW in 8.4 x 33.6 um. With the same
  analysis and only the memories drawing current, the drop was again 7.5%:
  the M8 straps every 20 um carry each memory's current 5 to 10 um sideways
  to its M5 straps.
- DRC. The stacks from the M5 straps to the M8 straps have M6 pads as tall as
  the M8 strap (1.57 um), across M6's track direction.

The chain end test in ``flow/lib/chain.tcl`` matched ``sync_stage[0]`` only
at the end of a name, and the flops are named ``sync_stage[0]$_DFF_P_``; it
now matches the index anywhere in the name.

The top's scan flush on R13's final netlist passed: 9 chains, 33,064 flops
with the tiles', 6,912 shift cycles on ``core_clk`` and 3,455 on
``mgmt_clk``.

Flat timing of R13
------------------

``make flat-timing`` on R13 and R8 at SS, functional mode: setup -38.8 ps at
9 endpoints (tile to top), hold -15.6 ps at 25 endpoints (top to tile); top
to tile setup +2.1 ps, tile to tile +701.9 ps. At FF, functional mode: hold
-36.5 ps at 146 endpoints (top to tile), tile to top +26.1 ps, tile to tile
+5.2 ps; setup met. Every session was marked failed at first because 3,119
drivers had no parasitics: the clock tree's dummy loads (``clkload*``),
whose outputs drive nothing. The script now leaves drivers with no load out
of that count (0 left at FF, functional mode, which then fails on its hold
miss only).

R14
---

R14 (efefe5f) ran from synthesis with these changes, each aimed at one of
R13's misses:

- The flow reads its own constraints from the tree on
  (``constraints/vbus_decoder_flow.sdc``): the functional ones with the scan
  enable and scan inputs free, so that repair sees the shift paths, and 20 ps
  more hold margin at the tiles' inputs and at the bond and scan inputs.
- Repair keeps 40% of the slew limit and 20% of the load limit in reserve.
- The spine, the joins to the tiles, the balance chains and the memories'
  clock nets are routed at twice the width and spacing (83 nets).
- A register more than 60 um from its leaf gets a buffer beside it (5 in
  R14, among them tile_reset_n[2] at 145 um).
- An input whose only loads are tile pins gets a buffer (scan_in[0] to [3]).
- The tiles' clock pins were aimed 30 ps before their target.

After the tree: setup -15.8 ps at SS, hold -9.1 ps at FF, with the project's
functional-mode report. Global route's repair then ended setup at -78.7 ps
and stalled on hold at ``u_cfg_unit/uncorrectable_seen[6]`` (-27.3 ps, more
than 400 passes with no gain), and the run was stopped. The 30 ps lead had
moved tile 6's launch early, and the register that takes tile 6's
uncorrectable flag stands beside tile 6 while its counter stands at the west
end, 450 ps of wire away: the path then needed delay for hold at FF and had
none to give at SS. R14b aims the tiles' clock pins at the register mean
again, and its flow constraints keep 30 ps of extra hold margin at the
tiles' inputs instead.

R14b
----

R14b (from 7eb6cfe, with the grid below) changes the top's power grid for
R13's IR drop and M6 markers: M8 straps every 10 um at 2.0 um in place of
every 20 um at 1.6 um, stacks from M5 to M8 of six rows of cuts, and M5
straps over the memories of 0.216 um at 1.08 um per rail. The trials behind
it are in the plan (section Power): 1.9% on VDD and 2.0% on VSS, estimates.

After the tree, with the project's functional-mode report: setup -0.8 ps at
SS (TNS -1.2), hold -9.1 ps at FF at one memory input
(``u_log_writer/u_log_ram/u_macro/wd_in[27]``, which repair could not
delay). The tiles' clock pins came within -5 to +29 ps of their target.
Global route: no overflow, 17.36% of the capacity. Its repair buffered 725
nets for slew (997 misses at the 40% margin), ended setup at -21.9 ps on 8
endpoints (``scan_out[3]``, which chain 3 reaches from tile 7 at the east
end) and hold at +10.0 ps with 488 more hold buffers. The report after it,
with placement parasitics: setup +21.3 ps at SS, hold +3.9 ps at FF.

Detailed route, 10 threads: 13,459 violations after the first pass, then
1,256, 710, 183, 144, 135 and 115, of which 108 were ``Rect Only`` on M4
and M5. The clock nets' rule asked for twice the width, 0.048 um, which is
not in the kit's width table for M4 and M5 (0.024, then 0.12 um), so the
router could not clear them. The run was stopped there. R15 keeps twice the
spacing only.

R15
---

R15 is R14b with the clock nets' rule at twice the spacing only (9b8cbc8),
from the tree. The tree and its repair came out as in R14b (setup -0.8 ps at
SS, hold -9.1 ps at FF at the same memory input). Global route: no
overflow, 17.36%; its repair buffered 725 nets for slew, ended setup at
-20.4 ps on one endpoint (``scan_out[3]``) and inserted 631 hold buffers.

Detailed route, 10 threads, 1 h 7 min, 28.3 GB at its peak:

=========  ==========
iteration  violations
=========  ==========
0          11,856
1          932
2          435
3          12
4          0
=========  ==========

1,000,214 um of wire and 447,120 vias, no antenna violation.

Sign-off of R15
---------------

``signoff run signoff/vbus_decoder.toml --only`` with every check but drc,
lvs, grid and the RTL-level ones (bench, coverage, mutants, gatesim, equiv,
rtl, design), whose inputs are those of R13 or which take longest. Results:

============  ==============================================================
check         result
============  ==============================================================
size          pass
structure     pass (16 unread inputs listed)
placement     pass
parasitics    pass
electrical    pass: no slew or load over its limit, every port buffered
crossings     pass: scan chain 8 now ends on the synchronizer's second stage
corners       pass
power         pass
routing       pass
macros        pass
clocks        pass: the registers hung far from their leaves now have a
              buffer beside them
sdc           pass
constrained   pass
exceptions    pass
ir            pass: 1.89% on VDD, 2.01% on VSS (limit 2.5%), estimates
slack         setup -37.0 ps at SS (6 endpoints, tile 7's event_data into
              its slice, R13: -30.3 ps); hold -1.0 ps at FF (one endpoint,
              ``tile_reset_n[7]`` into the scan input of
              ``u_cfg_unit/uncorrectable_seen[6]``, in both modes; R13:
              -30.6 ps on 114 endpoints and -45.8 ps in shift)
============  ==============================================================

The hold misses at the tiles' inputs and at the scan and bond inputs, the
slew misses, the clock slew, the unbuffered scan inputs, the chain end and
the IR drop are gone. Power with the workload's activity: 140.7 mW. The setup miss is a placement one: tile 7's slice registers stand at
the west end beside the counters, so ``event_data`` crosses the die in one
cycle through 745 ps of buffered wire. The slice must be held beside its
tile. The one hold miss is a scan link to a register that stands beside
tile 6 while its counter stands at the west end.

The routed picture of R15 (supply nets and fill hidden) was committed then;
``runs/pictures/top_routed.png`` now shows R15f. The top's scan flush on
R15's final netlist passed: 9 chains, 33,064 flops, 6,912 shift cycles on
``core_clk`` and 3,455 on ``mgmt_clk``.

drc, lvs and grid on R15
------------------------

``signoff run signoff/vbus_decoder.toml --only drc,lvs,grid -j 3`` on R15's
GDS: grid passed (321 s), lvs passed (702 s; the kit has no LVS deck, so the
GDS's metal and vias were traced to the cells' pins), and the deck found no
judged marker in the 216 of 1,080 windows it ran on (6,541 s, slower than
R13's 85 minutes with a detailed route beside it). Its one failure was the
pending row for M6.W.2, under which nothing failed any more: the six-row
stacks of the grid answered R13's 219 markers. The row is removed.

The event slice's path, read again
----------------------------------

The ECO session below read R15 with the flow's own extraction (the sign-off
extraction's rules and cut resistances) and the flow constraints, and gave
the sign-off figure for tile 7 (-37.0 ps). Worst setup slack at SS of the
paths into each slice's registers and out of them:

=====  ==============  ===============
slice  into the slice  out of the slice
=====  ==============  ===============
0      +195.5 ps       +592.2 ps
4      +137.5 ps       +285.7 ps
5      +67.9 ps        +304.9 ps
6      +29.4 ps        +178.4 ps
7      -37.0 ps        +238.3 ps
=====  ==============  ===============

The record of R15 above says that the slice must be held beside its tile.
That is not enough: the update unit decides the slice's ``out_ready`` in the
same cycle from its holding register and its read decision, so a slice
beside its tile would move the crossing to that path instead. Slice 7's
paths out of it, its ready to the tile among them, had 238 ps to spare, so
its registers can take their clock later. The ECO below does that.

Post-route ECO (R15e)
---------------------

``make top-eco`` runs ``flow/vbus_decoder/eco_route.tcl`` on R15's routed
database with the flow's own extraction of it (the sign-off extraction's
rules and cut resistances; the two SPEF files differ only in how they write
escaped names) and the flow constraints, at both corners in one session:

- Event slices: a slice whose paths in are short of 40 ps at SS gets a BUFx4
  between each of its leaves and its registers' clock pins, a step at a
  time, while the paths out of it keep 80 ps. Slice 6 took one step (10 leaf
  nets, +29.4 to +55.5 ps in, +178.4 to +147.8 ps out), slice 7 four steps
  of about 23 ps each (6 leaf nets, -37.0 to +55.8 ps in, +238.3 to
  +132.6 ps out): 34 clock buffers.
- Repair: slew and load at 10% margin (8 slew misses), setup where a path
  is short of 10 ps (2 endpoints, 4 buffers), hold where one is short of
  10 ps under the flow constraints (291 endpoints, 102 hold insertions): 327
  cells added in all, none resized, and only new cells move in
  legalization.
- Estimate after repair, changed nets from placement: setup +13.1 ps at SS,
  hold +10.0 ps at FF.

The first route kept the wires of every net that the ECO had not changed
(621 nets to route). Detailed route swept the whole die in each of its first
passes anyway (35 and 32 minutes, 30 GB), with 630 violations after the
first and 139 after the second, and a quarter into the third it stopped on
DRT-1231: no access point for the scan enable pin of ``g_counter[7].u_update/bypass_word[36]``, a
register that the ECO had not touched, on a net that still had its wires. The stage now routes
every net again from its guide (``ECO_REROUTE_ALL=1``): 52,253 nets,

=========  ==========
iteration  violations
=========  ==========
0          11,745
1          899
2          421
3          4
4          0
=========  ==========

in 1 h 10 min with 10 threads, 29.8 GB at the peak, and no antenna
violation. The flow's report of the result, extracted, functional
constraints: setup +13.9 ps at SS (into a counter memory's write data, an
estimate since the memories' views are typical only), hold +9.0 ps at FF
(a scan link between feeder registers). ``signoff run ... --only slack`` on
it gave the same two figures and passed at every corner in both modes; its
only failures were the three pending rows of R15, now removed.

Sign-off of R15e
----------------

``signoff run signoff/vbus_decoder.toml -j 8 --record``, every check, on
R15e's database and GDS, ended in SIGNOFF PASS after 61 minutes: 29
checks passed, and frozen, antenna, rebuilt, faults and record had nothing
to judge (the kit has no antenna rules; record wrote 16 figures to
``runs/signoff.csv``).

============  ==============================================================
check         result
============  ==============================================================
lock          pass
design        pass (14 items)
bench         pass (16 runs; 1.0 beats a cycle, latency 6, spread 0)
coverage      pass
mutants       pass (2,568 s)
gatesim       pass (24 runs)
equiv, rtl    pass (equivalence with ``scan_en`` at 0)
size          pass
structure     pass (16 unread inputs listed)
crossings     pass
placement     pass
macros        pass
grid          pass
routing       pass: no open, short or rule violation, nothing above M7
power         pass: 140.8 mW, the tiles at 5.19 mW each (estimate)
ir            pass: 1.89% on VDD, 2.01% on VSS (limit 2.5%, estimates)
drc           pass: no judged marker in 216 of 1,080 windows (3,574 s)
lvs           pass (traced to the cells' pins; the kit has no LVS deck)
corners       pass
parasitics    pass
slack         pass: setup +13.9 ps at SS, hold +9.0 ps at FF, both modes
clocks        pass: clock slew 50.2 ps at TT (limit 60); feeders within
              49.4 ps of their mean arrival at SS (limit 50)
electrical    pass: worst slew 313 ps at SS (limit 320) on the pins that
              carry a limit; the tiles' inputs carry none
sdc           pass
constrained   pass
exceptions    pass (15 exceptions, each with its reason)
levels        pass
goals         pass
============  ==============================================================

Worst setup path at SS, functional mode (sign-off's report, cut to its data
path):

::

  Startpoint: g_counter[0].u_update/memory_write_addr[0]$_DFFE_PP_
  Endpoint: g_counter[0].u_cnt_ram/u_macro (wdata_in[29])
     0.5313 ^ g_counter[0].u_update/memory_write_addr[0]$_DFFE_PP_/CLK
     0.6042 v .../QN (SDFHx1)
     0.6949 v g_counter[0].u_update/hold31383/Y (HB4xp67)
     0.9143 v g_counter[0].u_update/_1402_/Y (OR5x1)
     1.0040 v g_counter[0].u_update/place20052/Y (BUFx5, fanout 40)
     1.3390 v g_counter[0].u_update/_1678_/Y (OA21x2)
     1.4764 v g_counter[0].u_cnt_ram/hold30882/Y (HB4xp67)
     1.4788   data arrival time
     1.5091 ^ g_counter[0].u_cnt_ram/u_macro/wclk
     1.4927   data required time (uncertainty 30 ps, setup 50 ps)
     0.0139   slack (MET)

The memory's typical-only view makes this an estimate. Three of the cells
on it are hold buffers that repair put in front of the memory's 50 ps hold
requirement.

Flat timing of R15e
-------------------

``make flat-timing`` on R15e and R8, each extracted in its own session,
all eight tiles flat:

===========  ===================================  =============================
session      setup                                hold
===========  ===================================  =============================
SS, func     -19.0 ps, 2 endpoints (top to tile)  +20.7 ps
SS, shift    +572.1 ps                            +30.1 ps
FF, func     +275.7 ps                            +4.9 ps (tile to tile +16.9,
                                                  top to tile +25.4)
FF, shift    +727.6 ps                            +9.0 ps
===========  ===================================  =============================

The two setup misses run from the feeder registers of lanes 125 and 127 into
tile 7's input register (``cw_data[15]`` -19.0 ps, ``cw_data[13]`` -0.2 ps).
Sign-off times the same path through the tile's Liberty view and gives it
+64.2 ps. The difference is the view's: write_timing_model gave every input
of the tile a scalar setup and hold constraint (-135.6 ps of setup at
``cw_data[15]``), so the slew at the pin does not enter it. The top's last
repeater, a BUFx5, reaches that pin through 232 ps of wire, and the edge
arrives with 704 ps of slew at SS. Flat, the path from the pin to the
register then takes 117 ps, most of it in the tile's input buffer, where the
view allows about 33 ps. A session on R15e with the sign-off extraction at
SS counted 674 of the 2,400 tile inputs above 320 ps of slew, the worst
1,091 ps at ``u_tile_6/cw_data[32]``. The tile's view gives its pins no
transition limit, so neither the flow's repair nor the sign-off electrical
check sees them. Next: a transition limit on the tile's inputs for repair
(in the view or the flow constraints) and views whose constraints follow the
input slew. R13's flat misses (hold -36.5 ps at FF, top to tile; setup -38.8
ps at SS, tile to top) are gone.

The script's rule that leaves drivers with no load out of the count of
unannotated drivers was seen to fail on a bad input: with the parasitics of
one loaded top net taken out of R15's SPEF at SS, the functional session
failed with "1 loaded drivers unannotated" (R15's own flat figure at SS was
setup -45.1 ps at 8 endpoints, its event path among them).

The top's scan flush on R15e's final netlist passed (9 chains, 33,064
flops, 6,912 shift cycles on ``core_clk`` and 3,455 on ``mgmt_clk``), and
its SLVT share is 10.0% of its own cells (4,766 of 47,719; limit 35%).

Slew-limited ECO (R15f)
-----------------------

The ECO stage now holds every pin, the tiles' inputs among them, to the
cells' 320 ps slew limit at SS (``ECO_DESIGN_SLEW_PS``; the timer takes no
limit on a single pin, so the limit is the design's). The slice step also
stops with FLW-0990 when it finds no timed path into or out of a slice,
where it used to take the slice as having room; that was seen to fail once
on a tap cell given as the slice's registers in a session on R15e.

R15f is ``make top-eco`` of commit 42c1b45 on R15, 10 threads:

- Before: setup -37.0 ps at SS, hold -24.6 ps at FF, 676 slew misses.
- Event slices: the same steps as R15e (slice 6 one, slice 7 four; 34
  clock buffers).
- Repair: 1,148 buffers on 786 nets for slew, 4 for setup, 102 hold
  insertions; 1,475 cells added, none resized. Estimate after repair:
  setup +13.1 ps at SS, hold +10.0 ps at FF, no slew miss.
- Detailed route of every net from its guide: 11,351, 896, 429, 12 and 0
  violations after passes 0 to 4, 1 h 8 min, 29.4 GB at the peak, no
  antenna violation.
- The flow's report of the result, extracted: setup +14.3 ps at SS, hold
  +8.9 ps at FF.

``make -j2 signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` then ran the
whole target on the built stages, which make found unchanged by their keys
and kept (tile R8, its views, the top's R15 stages, R15f): both sign-off
runs and every project check. Nothing was rebuilt from synthesis in it.

================  ==========================================================
step              result
================  ==========================================================
tile sign-off     SIGNOFF PASS (26 passed), 9 minutes; its figures unchanged
top sign-off      SIGNOFF PASS (29 passed; frozen, antenna, rebuilt, faults
                  and record had nothing to judge), 58 minutes
tile scan flush   pass, 4 chains, 3,421 flops
top scan flush    pass, 9 chains, 33,064 flops
stage balance     pass; sink pins: pass, 21 at most (limit 24)
SLVT share        tile 3.6%, top 9.8% of its own cells (4,766 of 48,867)
flat timing       pass at SS and FF in both modes
four-state check  pass on the RTL and on the synthesized netlists
================  ==========================================================

The target's project checks did not include the tile's floorplan check
(``scripts/check_floorplan``, ``make tile-check``: utilization, outline,
pins, scan), which CI runs on its own placement; it is now one of them. Run
alone on R8's databases it passed (62.2% of the core before placement,
64.5% placed with taps, limit 75%), and it failed as it should on a bad
input: R8's placed database with 1,600 DECAPx10 cells added read 77.1%.
The stage-balance and SLVT-share checks were seen to fail on bad inputs
too: with R8's constraints plus a 300 ps limit into the correction stage's
output registers, stage balance found T2 to T4 700 to 729 ps short of the
tile's worst path and failed; with every LVT cell of R8 swapped for its
SLVT twin, the SLVT share read 100% and failed. The sink-pin check failed
on R6 itself (25 sink pins), the scan flush on a broken chain and the
four-state check on bad inputs when they were written. The constraints set
no transition limit on clock pins, so no project check of clock-pin slew
runs; sign-off checks it at TT.

The top's sign-off figures, each the worst over both modes:

============  ==============================================================
check         result
============  ==============================================================
slack         setup +14.3 ps at SS (into a counter memory's write data, an
              estimate), +225.7 ps at TT, +296.6 ps at FF; hold +30.5 ps at
              SS, +17.2 ps at TT, +8.9 ps at FF (a scan link between feeder
              registers)
clocks        clock slew 50.3 ps at TT (limit 60); feeders within 47.8 ps of
              their mean arrival at SS (limit 50); core_clk at the port
              registers 510/384/316 ps at SS/TT/FF
electrical    worst slew 307 ps at SS (limit 320) on the pins that carry a
              limit; the tiles' inputs carry none
ir            1.89% on VDD, 2.01% on VSS (limit 2.5%, estimates)
power         141.3 mW, the tiles at 5.19 mW each (estimate)
drc           no judged marker in 216 of 1,080 windows (3,010 s)
routing       1,028,923 um of wire, 463,756 vias, nothing above M7
lvs, grid     pass
============  ==============================================================

Flat timing of R15f with R8 (``make flat-timing``, in the target above and
once before it, the same figures):

===========  ===============================  ===============================
session      setup                            hold
===========  ===============================  ===============================
SS, func     +14.3 ps (top to tile +61.5,     +21.8 ps
             tile to top +37.6)
SS, shift    +568.6 ps                        +30.5 ps
FF, func     +311.9 ps                        +5.8 ps (tile to top +14.3,
                                                top to tile +27.8)
FF, shift    +723.9 ps                        +8.9 ps
===========  ===============================  ===============================

R15e's two setup misses into tile 7 are gone: the top-to-tile paths have
61.5 ps at SS, where R15e had -19.0 ps.

Tile inputs left slow
~~~~~~~~~~~~~~~~~~~~~

A session on R15f with the sign-off extraction at SS counted 40 of the
2,400 tile inputs above 320 ps of slew, against 674 on R15e; the worst is
``u_tile_0/cw_data[253]`` at 501 ps. Each is driven by a cell of the flow's
own, none by an ECO buffer: 21 by the placement repair's buffers and 19 by
the feeders' inverters. On R15 (the flow's extraction) the same 40 pins had
167 to 288 ps, under the repair's 10% margin, so the repair left them
alone. Routing every net again from the same guides then loaded them more:
``net20899``, the worst one, went from 21.0 fF to 47.9 fF with its guides
unchanged. Flat timing counts these edges in its delays and passes; the
sign-off electrical check cannot see them, since the tile's view gives its
inputs no limit. Next: repair them on the ECO's routed result with its own
extraction, where the route no longer changes, or give the tile's view a
transition limit on its inputs so that the top's repair sees them before
routing.

A trial of the first of these, outside the flow: ``eco_route.tcl`` with
R15f as its input, its own extraction, no slice step and the incremental
route (``ECO_REROUTE_ALL=0``). Its timer found the same 40 slew misses;
repair buffered 79 nets above the 10% margin (94 buffers) and added 3 hold
buffers, 122 cells and 228 nets to route in all. Detailed route swept the
whole die in each pass (3,416 violations after 24 minutes, 199 after 27
more) and stopped in its third pass on DRT-1231, no access point for the
scan enable pin of ``g_counter[7].u_update/bypass_word[36]``: the same pin
on which R15's first incremental ECO route stopped. That pin's net
(``net34800``, 34 pins) is the one to route again with the changed ones.

The same trial again with ``ECO_EXTRA_NETS=net34800`` (229 nets to route)
routed through: 3,424, 202, 170, 4 and 0 violations, 1 h 0 min on 10
threads, 29.4 GB, no antenna violation. Extracted in a session of its own
with the flow's rules, at SS under the functional constraints: no tile input
above 320 ps (worst 314.4 ps at ``u_tile_5/cw_data[58]``), worst setup
slack +14.3 ps. This result is a trial: it was neither made by a stage of
the flow nor signed off, and flat timing has not run on it.

Routed top: ``runs/pictures/top_routed.png`` (R15f).
