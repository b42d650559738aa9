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

``signoff run signoff/vbus_decoder.toml`` was started on R13 and was still
running when these notes were written. Results so far:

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
structure     fail: 16 unread inputs, mgmt_req_data bits the specification
              ignores, not yet listed under [[allow]]
crossings     fail: scan chain 8 ends on the first stage of the early core
              reset synchronizer; the Gray pointer entry still named the
              binary top bits (corrected in the configuration)
electrical    fail: slew 0.478 ns at SS on 254 feeder pins (limit 0.32), one
              pin at 0.415 ns at TT and FF; scan_in[0] to [3] unbuffered
slack         setup -30.3 ps at SS (7 endpoints, tile 7's event_data into its
              slice); hold -30.6 ps at FF (114 endpoints, feeders into tile
              3's cw_data); shift hold -45.8 ps (scan_in[4])
============  ==============================================================

The chain end test in ``flow/lib/chain.tcl`` matched ``sync_stage[0]`` only
at the end of a name, and the flops are named ``sync_stage[0]$_DFF_P_``; it
now matches the index anywhere in the name. The unbuffered scan inputs, the
feeder slew and the shift-mode hold have one cause in common: the flow
constraints are the functional ones and set no transition limit.

Routed top: ``runs/pictures/top_routed.png`` (R13, supply nets and fill hidden).

Flat timing of R13
------------------

``make flat-timing`` on R13 and R8 at SS, functional mode: setup -38.8 ps at
9 endpoints (tile to top), hold -15.6 ps at 25 endpoints (top to tile); top
to tile setup +2.1 ps, tile to tile +701.9 ps. The script marks every session
failed because 3,119 drivers have no parasitics: the clock tree's dummy loads
(``clkload*``), whose outputs drive nothing. The script must leave drivers
with no load out of that count; it has not been changed yet. The FF sessions
were still running.

