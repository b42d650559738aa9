Plan
====

``vbus_decoder`` sits between one hybrid-bonded vertical-bus port and the L2
fabric. Each core clock a 2,304-bit beat enters at the south edge, feeder
registers capture it, and a routing band under the tile row sorts its 288
byte lanes into eight RS(36,32) codewords. Each codeword goes to one of eight
identical ``rs_tile`` blocks, which correct up to two symbol errors and send
2,048 data bits north to the L2 fabric, six cycles after the beat arrived.
Events of corrected and uncorrectable codewords leave each tile on a narrow
port and run west to the update units, the counter macros and the event log,
where the management link reads them.

The block is built in ASAP7 at two levels: the tile, hardened once and placed
eight times, and the top. About 216,000 cells are placed, 25,000 in each tile
and 16,000 in the top's own logic, with nine SRAM macros. The modes are
``func`` and ``shift``, with both clocks at 10 ns in ``shift``. Ports,
registers and timing seen from outside are fixed by the interface
specification, and this note gives the design behind them.

Decoding
--------

We solve the key equation in closed form for up to two errors, so every
codeword follows the same path through the same stages. The locator is never
normalized, which leaves one division, the inverse of lambda1, in the
magnitude unit. It is computed once per codeword and used at all 36
positions through e\ :sub:`i` = A alpha\ :sup:`i` + B. The same form serves
degrees 1 and 2. The formulas and the degree rules are in the interface
specification, section Decoding.

The degree-0 locator is (1, 0, 0). When every syndrome is zero, both the
degree-2 and the degree-1 choices give (0, 0, 0), for which all 36 positions
are roots. Thirty-six roots never match degree 0, so a clean codeword would be
flagged uncorrectable and logged. (1, 0, 0) has no root, the count matches,
and a clean codeword writes no event.

The inverse of 0 is taken as 0, and its value never reaches a corrected word.
With lambda1 = 0 a degree-2 locator has exactly one root (squaring is a
bijection in GF(2\ :sup:`8`)) and a degree-1 locator has none, so the root
count misses the degree and the codeword is uncorrectable.

Lane mapping and data order
---------------------------

Lane L carries symbol L / 8 of codeword L mod 8, and the output is in data
order (the interface specification, section Code and lane mapping). Tile k
therefore takes every eighth lane across the whole bus, so its 36 symbols come
from bond pins spread over the full row, and the sorting happens in the south
band. Data byte d of codeword k leaves above tile k, so the ``l2_`` ports
stand straight above the tiles' output pins and nothing is reordered north of
the tiles.

Tile pipeline
-------------

Stages are counted from the tile input register. The delays are first
estimates at SS (0.63 V, 100 C), to be replaced by placed figures.

=====  =====================================  ===========================  ===
stage  logic                                  registers at its end         ps
=====  =====================================  ===========================  ===
T1     tile input port                        input, 288 bits and valid
T2     syndrome trees over all 288 bits       S0 to S3, cloned             450
T3     four GF products, sums, degree         lambda0 to lambda2           500
       classification                         (cloned), degree, S0 to S3
T4     36 root evaluators, root count,        roots, match flag, inverse,  550
       inverse of lambda1, lambda0 S0 and     two products, S0 to S3
       lambda0 S1
T5     A and B, 36 magnitudes gated by the    output (256 data bits,       650
       roots, correction XOR                  flags, valid), event
                                              staging
T6     event formatting                       event queue entry
=====  =====================================  ===========================  ===

The 256 data bits wait in a delay line of three stages (768 flops) from the
input register to the correction XOR. Check bytes are not delayed. All four
syndromes travel to T5 because an uncorrectable record carries them.

Stage budget
~~~~~~~~~~~~

Requirement 4 asks that the worst register-to-register path of every decoder
stage (T2 to T5, the delay line aside) lies within 150 ps of the tile's worst
path at SS. The estimates above spread over 200 ps, from 450 ps at T2 to
650 ps at T5. T2 cannot get deeper. A syndrome bit is the XOR of up to about
144 input bits, seven or eight levels of two-input XOR, and the T3 products
need whole syndromes, so no T3 logic can move forward into T2. T2 therefore
sets the floor, and the budget is 450 to 600 ps for every stage at SS after
placement (600 - 450 = 150 ps).

T4 and T5 are brought under 600 ps by their logic design, by sizing and by
SLVT. To drive that, the tile flow sets a register-to-register constraint of
580 ps, which keeps 20 ps for growth from placement to routing. The constraint
is read only by the flow's optimization steps. The sign-off SDC stays at the
specification's 1.0 ns, so a stage at 600 ps still has 370 ps of setup slack
after the 30 ps uncertainty. T1 is a port capture and T6 the queue write, and
neither is a decoder stage.

Latency
~~~~~~~

A beat at the bond pins in cycle n is taken by the feeders at E\ :sub:`n`
and by the tile input register at E\ :sub:`n+1`. The T2 to T5 registers take
it at E\ :sub:`n+2` to E\ :sub:`n+5`, and the T5 output register drives
``l2_`` directly, so the fabric takes the beat at E\ :sub:`n+6`. That is six
cycles against the limit of 14, for every beat, since no stage ever stalls.
The queue write at T6 is off the data path.

Cloned fan-out registers
~~~~~~~~~~~~~~~~~~~~~~~~

Requirement 5 allows at most 24 sink pins, counted through buffers, on any
syndrome or locator-coefficient register. A multiplication by the constant
alpha\ :sup:`-i` is an 8 x 8 bit matrix with about half its entries set, so a
bit of lambda1 or lambda2 reaches about four XOR inputs at each of the 36
positions, 144 in all. 144 / 24 = 6, so six copies is the floor.

==============  ===============================================  ==============
register        sink pins per bit, unsplit                       planned copies
==============  ===============================================  ==============
lambda1         about 160 (root search and inverse)              8
lambda2         about 144                                        8
lambda0         about 52 (36 positions and two products)         3
S0 to S3 at T2  18 to 23 (two multipliers, square, zero test,    2
                pipeline copy)
==============  ===============================================  ==============

The copies are written in the RTL and kept through synthesis. Each locator
copy serves a group of neighbouring positions, and the groups and copy counts
are set from the placed timing of the trial run.

Event queue
-----------

Each tile queues the events of corrected and uncorrectable codewords in
entries of 64 bits, enough for two corrected symbols (position and magnitude
each) or a record of four syndromes and the 29-bit beat index. The depth moves
the tile's size more than any other choice. We planned 16 entries and accept
8 to 24, the depth being set by the first synthesis to bring the tile nearest
25,000 cells.

At 16 entries the tile synthesized to 13,002 logic cells (run R1 in the run
records), far below the estimate, because the XOR networks share terms. So
the queue has 24 entries, the deepest allowed, and the tile has 14,479 logic
cells and 3,353 flops. The planned size is corrected to that figure. Nothing
is added to reach 25,000.

- 24 x 64 = 1,536 flops, about 550 um2.
- Drained at one transfer a cycle, 24 entries absorb a burst of about 48
  two-symbol codewords (one entry in, half an entry out each cycle), or about
  32 uncorrectable ones, before a drop. A longer overload drops events at
  the rate that the interface specification gives in section Event rates.

Floorplan
---------

Tile
~~~~

The plan's first estimate was 3,300 um2 of cells, so 5,320 um2 of core at
62%, or 104 x 52 um at 2:1. The first synthesis replaced it. The flow sizes
the core from the scan netlist's cell area at 62% and a 2:1 aspect ratio,
which gives 89.9 x 44.8 um (4,028 um2, so about 2,500 um2 of cells) in run
R2. The fixed registers are 3,353 scan flops (input register 289, delay line
768, output register 259, queue 1,536, and the fan-out copies and travelling
syndromes). At about 0.36 um2 each they take about 1,200 um2, roughly half
of the cell area.

Placement follows the data flow from south to north. The input register
fills the south rows. The delay line and the 36 position evaluators form lane
columns across the width in symbol order, symbol 0 at the west, about 2.9 um a
column. The syndrome reduction and the key-equation logic sit in the middle,
and the output register and the queue fill the north rows. Because the output
is in data order, byte d leaves above the column of symbol d + 4.

===============================================  ==============================
tile pins                                        side
===============================================  ==============================
``cw_data``, ``cw_valid``                        south, 289 pins at 0.36 um
``core_clk``                                     middle of the south edge
``out_data``, ``out_valid``,                     north
``out_uncorrectable``, ``reset_n``, ``cfg_*``
``event_*``, ``out_corrected``                   north, west half
``scan_en``, ``scan_in``                         west
``scan_out``                                     east
===============================================  ==============================

Top
~~~

The tiles stand in one row, tile 0 at the west, with plain 10 um channels.
The row is 8 x 104 + 7 x 10 = 902 um. Over a tile the top has no horizontal
layer (the tile uses M6, M7 runs vertically, M8 carries power), so every
horizontal top wire runs in a band.

- South band, about 55 um. It holds the feeders, 2,305 flops in rows along
  the south edge, each below its own bond pin, and the deinterleave wires.
  Half of all symbols cross the middle of the die, 72 lanes each way, so
  2 x 72 x 8 = 1,152 wires cross there. M2, M4 and M6 give about
  1,530 + 1,150 + 860 tracks in 55 um, and about 2,300 of them are usable
  after straps and the feeder rows' own wiring, so the middle is about half
  full. M2 takes the shorter lanes. The band is resized from the global-route
  congestion map.
- North band, about 10 um. It carries the event ports west, 8 x 19 wires
  (valid, 16 data, ready, dropped) at the west end, about 170 with the status
  flags, and the configuration fan-out east. M4 and M6 give about 360 tracks.
- West end, about 128 um wide with its channel. The nine macros stand in
  three columns: three regfiles, three regfiles, then two regfiles and the
  log. The columns are 3 x 33.6 = 100.8 um and 2 x 33.6 + 42 = 109.2 um tall
  in a core about 117 um high. Each column is mirrored so that its pins face
  east into the logic strip beside it, which holds the update units of its
  macros. The log writer, the configuration unit and the management link's
  ``core_clk`` side sit east of the macros, and the ``mgmt_clk`` logic
  nearest the west edge, where the link enters. The placer pulls the
  configuration unit's per-tile status registers and counters toward the
  tiles (R15: 1,751 of its 6,327 cells east of tile 0, some as far as
  790 um), so the placement step moves every such cell back to the west end
  and legalizes it before its repair. Buffers that timing-driven global
  placement kept between the unit's own cells are removed first, the cells
  are spread over the logic strip between the memories and tile 0 by their
  rank in x and y, and the repair then buffers each wire from a tile where
  it runs. Moved after the repair, or with those buffers left in place, the
  flags from the eastern tiles ran out and back across the die (R16a,
  R16b); moved to one point, the cells were legalized into a block of full
  rows that detailed routing could hardly clear (R16c). The status inputs come
  from the tiles' output registers, which switch about 100 ps after the top's
  clock mean, so the 700 um run from tile 7 fits the cycle with buffering.

The outline is about (128 + 902) x (55 + 52 + 10 + 5 margin) = 1,030 x 122 um.

================================  ============================================
top ports                         side
================================  ============================================
``bond_*``                        south, lane 0 at the west, under the tile row
``l2_*``                          north, codeword k above tile k
``core_clk``                      middle of the south edge
``mgmt_*``, ``core_rst_n``        west
``scan_*``, ``test_mode``         west
================================  ============================================

The longest deinterleave wire runs from lane 280 near the east end to tile 0,
about 780 um, so the feeder-to-tile path takes most of the cycle. The tile's
own port budgets are derived from this floorplan and kept in its own
configuration, and they leave ``cw_data`` a short path to the input register
in the south rows.

Routing layers
--------------

=====  ========  =======================================================
level  signal    power
=====  ========  =======================================================
tile   M1 to M6  M1 and M2 rails, M5 and M6 straps, pins on M6
top    M1 to M7  M8 and M9 mesh, joined to the tile pins by stacked vias
=====  ========  =======================================================

Clocks
------

The ``core_clk`` pin stands at the middle of the south edge, and the
registers sit in the dense west end and in thin rows along the 898 um band.
One tree over the whole core left clusters of leaves 100 to 250 um from
their branch point and 100 to 350 ps late (R7, R9), so the registers are
split into five regions: the west end and four stretches of the band, each
two tiles wide. A spine of BUFx12f repeaters every 80 um runs west and east
from the pin, three rows below the tiles, and each region's root buffer is
fed from the spine stage nearest to it. The tree builder builds one tree per
region and one per gated clock. Delay buffers ahead of the earlier regions'
roots then bring every region's mean within 10 ps of the latest.

The tree builder would put the tiles, the memories and the clock gates on a
macro tree of their own, which clocked the gated registers up to 300 ps
after the rest in the first top run, so the tiles and memories are taken off
the clock before the tree is built and joined to it afterwards:

- A memory gets a buffer of its own beside its pins, driven from the leaf of
  its own clock net (``core_clk`` or the gated clock of its update unit)
  nearest to it, so that it arrives with the registers that it exchanges
  data with.
- A tile's clock pin must see the top registers' mean arrival less the tile's
  own insertion delay, which the tile's slow view gives. It joins the spine
  stage that reaches it nearest below that target, through BUFx12f
  repeaters, and delay buffers beside the pin make up the rest once the
  regions are balanced (R12: every tile within -7 to +35 ps of its target at
  SS).

``mgmt_clk`` has a small tree of its own at the west end.

Three rules came from the first whole sign-off run (R13):

- After the tree the flow reads its own constraints
  (``constraints/vbus_decoder_flow.sdc``): the functional ones with
  ``scan_en`` left free, so that the shift paths are timed and repaired too,
  and with more hold margin at the tiles' inputs and at the bond and scan
  inputs than sign-off asks. Sign-off reads the two mode files only.
- A register more than 60 um from the leaf buffer that drives it gets a
  buffer of its own beside it (R13's clock slew miss).
- The clock nets that the flow adds are routed at twice the spacing. Twice
  the width (0.048 um) is not in the width table of M4 and M5 and stopped
  detailed routing (R14b).

Each tile's event port meets its register slice at the top. The slice's
ready to the update unit is decided by the update unit in the same cycle, so
wherever the placer puts the slice, one side of it crosses the row. R15 put
slice 7 at the west end, and tile 7's path into it missed setup by 37 ps at
SS. The post-route ECO gives a slice that is short of 40 ps at SS a later
clock: a BUFx4 between each of its leaves and its clock pins, a step at a
time, while the paths out of the slice keep 80 ps. All registers of a slice
take the same delay, so the paths inside it are unchanged, and hold into it
is repaired with the rest.

The post-route ECO runs in two rounds on the flow's own extraction. Each
round repairs slew and capacitance to the cells' and the tile views' limits,
setup where a path is short of 10 ps and hold where one is short of 10 ps,
and routes only the nets that changed. A net keeps its wire otherwise, so
its extracted slew and delay stand. The one exception is a kept wire that
an earlier route cut on a gcell line across one of its own pins, off that
pin's access points: a later router pass whose box starts on that line finds
the pin touched but none of its access points inside, and stops with
DRT-1231 (R15f, net34800, at the scan enable pin of
``g_counter[7].u_update/bypass_word[36]``). Such nets are routed again with
the changed ones. The second round repairs what the first one's new wires
left and routes nothing if nothing changed. Should a round still stop on
DRT-1231, it runs once more with every net routed again from its global
route guide, as R15f's ECO did; that costs about an hour and moves the
slew of nets that the repair did not touch, which the second round then
repairs. The round's log says which way it went.

Port budgets count from the mean clock arrival at the port registers (the
feeders, the tile output registers behind ``l2_``, and the management link's
port registers). The chip-level clock is therefore balanced to the block's
mean insertion delay at those registers, and integration must know that
figure at each corner. The sign-off clock check measures it, and the
integration notes, section Clocks, give it at each corner with the worst
port register's distance from the mean (the check's limit is 50 ps on
``core_clk``). The memories' views are typical only, so the figures for the
memory branches at SS and FF are estimates; the port registers are standard
cells. The plan's first estimates were 300 ps at SS and 150 ps at FF; the
spine, the five regions and the tiles' balance account for the
difference.

Resets
------

Registers that have a reset use a synchronous one, because ASAP7 has no scan
flop with an asynchronous reset. Each domain has its own two-flop synchronizer
with asynchronous assertion, and only the synchronizers see the raw pins.
``test_mode`` bypasses them. The core domain's synchronized reset is
registered once more, and that register is copied per tile and per top group
to hold its fan-out within one cycle. Data-path registers have no reset.

Requests and responses cross between the domains whole, in two asynchronous
FIFOs (Gray pointers, two-flop synchronizers behind a wrapper). Each domain's
reset is carried into the other domain through three flops in the receiving
clock, so it asserts there synchronously, never into live logic. It drives the
FIFO clear handshake. Both sides stop their FIFO ports before
either pointer clears, so no word is written against a cleared pointer. The
carried management reset also aborts the request in progress in the
configuration unit, with its memory read and response.

Responses are held whole in the management domain before they are offered,
and only the management reset clears them. A core reset therefore never
withdraws an offered response or cuts a packet, and the lost responses follow
whatever was held.

The minimum reset length comes from the longest chain that must finish while
the pin is still low. We keep no internal reset extension.

=============================================  ===============  ===============
step                                           ``mgmt_rst_n``   ``core_rst_n``
                                               alone            alone
=============================================  ===============  ===============
own domain in reset                            4 ns (2 edges)   2 ns (2 edges)
carried across, three flops and phase          4 ns (4 edges)   8 ns (4 edges)
other side stops its ports, clears pointers    2 ns (2 edges)   4 ns (2 edges)
acknowledge back, three flops and phase        8 ns (4 edges)   4 ns (4 edges)
own pointers clear                             2 ns (1 edge)    1 ns (1 edge)
total                                          20 ns            19 ns
=============================================  ===============  ===============

Both resets together overlap and take no longer than the longer chain. We set
the minimum at 32 ns, 16 ``mgmt_clk`` cycles, which leaves 12 ns of margin.

Clock gating
------------

Clock gates are ASAP7 ICG cells behind a wrapper, with ``scan_en`` as the
test enable. A synchronous reset needs a clock edge, so a group that holds
reset registers has the domain's synchronized reset ORed into its enable.

=======================================  =======================  ============
group                                    enable                   holds resets
=======================================  =======================  ============
data delay line                          stage valid              no
event queue entries                      queue write              no
counter bypass (value, position, valid)  bypass load or clear     yes
configuration registers                  register write           yes
=======================================  =======================  ============

Power
-----

Static IR drop is limited to 3% per rail, split as 0.5% in the tile and 2.5%
at the top, since the two drops add. The top is fed from power bonds on M9,
modeled as source points on a 20 um grid for each rail.

The west end is the hot spot. Its macros alone draw 32 mW
(8 x 3.5 mW for the regfiles and 4 mW for the log, both estimates) in about
75 x 120 um, near 3.6 W/mm2, or about 46 mA at 0.7 V. A 20 um grid puts about
22 sources of each rail over that area, about 2 mA each, where a 40 um grid
would give about 6 at 8 mA. The drop from spreading falls roughly with the
square of the pitch. The design review record gives 3 to 4% for a 40 um grid,
so we expected about 1% at 20 um.

The sign-off analysis of R13 gave 7.5% on VDD and 6.7% on VSS, both at the
memories, with 9 mW for each regfile (3.5 mW listed for the macro, the rest
from its view and activity). Nearly all of it was the memories' own current
on its way from the M9 straps: with only the memories drawing current, the
same analysis on R14's placement also gave 7.5%. The spread across the sources
was not the limit, the path from them was. M8 every 20 um carried each
memory's current 5 to 10 um sideways to the memory's M5 straps, and the
stacks from M5 to M8 carry all of it down. The deck also limits M6 to 0.64 um
across its track, so a stack's cuts are kept to six rows, where R13's stacks
filled the M8 strap (219 markers). Trials with the sign-off command's layer
resistances on R14's placement, the memories at 9 mW and the cells at R13's
powers where their names matched:

====================================================  ============  ======  ======
M8 straps                                             M5 over       VDD     VSS
                                                      memories
====================================================  ============  ======  ======
every 20 um, 1.6 um, full stacks (R13)                0.12 / 2.16   7.5%    .
every 20 um, 1.6 um, full stacks                      0.504 / 2.16  6.7%    .
every 10 um, 1.6 um, full stacks                      0.12 / 2.16   2.1%    .
every 10 um, 1.6 um, full stacks                      0.216 / 2.16  1.9%    2.2%
every 10 um, 2.0 um, full stacks                      0.216 / 2.16  .       1.9%
every 10 um, 2.0 um, six rows of cuts                 0.216 / 2.16  2.3%    2.6%
every 10 um, 2.0 um, six rows of cuts                 0.216 / 1.08  1.9%    2.0%
====================================================  ============  ======  ======

M5 is given as width / pitch of each rail in um. The top uses the last row,
and on R14b's database after global routing the same analysis gave 1.9% on
VDD and 2.0% on VSS. The sign-off command's own analysis of R15 gave 1.89%
and 2.01%.

Those figures took the power over the whole bench run, with the tiles at
5.19 mW. Over the workload's sustained traffic alone, with each tile at its
own sustained 10.26 mW, the top draws about 200 mW, and on a rebuild of
commit e21421e the sign-off analysis gave 2.59% on VSS (18.2 mV), at a
repair buffer in the south band's top row under tile 4. A core row reaches
the grid along its M1 and M2 rails to the nearest M5 strap of its rail, and
then down that strap to the M8 mesh. The estimate below, on a trial
placement of commit e21421e, put the worst drop of the core rows on both
rails in the band's top rows under the tiles, among the band's repeaters
and the tiles' input buffers; its second row is the same placement with the
grid built again. It used OpenROAD's grid analysis with the platform's
layer and cut resistances, the sign-off workload's activity over its power
window, and the tiles and memories at their listed power; its wires are
estimated from placement and it has no clock tree, so it reads low, and
only its comparisons count:

=================================  =========  =========  ============
M5 straps of each rail             band VDD   band VSS   memories VSS
=================================  =========  =========  ============
every 10.8 um (to R16d)            11.6 mV    8.5 mV     12.9 mV
every 5.4 um                       5.8 mV     4.0 mV     12.9 mV
=================================  =========  =========  ============

The grid has a strap of each rail every 5.4 um from R17 on, offset so that
no strap ends as a sliver at a memory's halo. The congestion estimate of the
placed top stayed without overflow (16.9% of the resources used, against
16.7%). R17's sign-off analysis gave 1.87% on VDD (13.1 mV, at counter memory 0)
and 2.01% on VSS (14.1 mV, at counter memory 5), with at most 7.5 mV on VDD
and 9.0 mV on VSS in the south band, where the rebuild of e21421e had
18.2 mV on VSS.
These figures are estimates, since the memories' power rests on their
typical views and the listed figure.

Threshold voltages
------------------

LVT is the base library. SLVT goes only where timing needs it, mainly T4 and
T5 and the longest deinterleave repeaters, and stays at most 35% of the cells
at each level to hold the die's leakage budget.

Scan
----

The design has full scan, with chains per clock domain and the nine scan
ports that the interface specification lists. Shift runs at 100 MHz on both
clocks. Each tile has four chains, entering on its west edge and leaving on
its east edge, so chain c steps across each 10 um channel into chain c of the
next tile. The top's ``core_clk`` flops form four more chains and its
``mgmt_clk`` flops one. With about 2,900 flops a tile (an estimate), the
tile chains are about 8 x 725 = 5,800 flops long and load in 58 us.

No chain ends on the first stage of a synchronizer. That stage must feed only
its next flop, and the last flop of a chain also drives a scan output.

Memories
--------

================  =======================  =====  ============  ==============
use               macro                    count  size (um)     place
================  =======================  =====  ============  ==============
counter words     ``fakeregfile_128x64``,  8      8.36 x 33.6   west end,
(36 of 128 used)  1R1W                                          pins east
event log         ``fakeram_256x64``,      1      16.72 x 42.0  west end,
(256 records)     single port                                   third column
================  =======================  =====  ============  ==============

Both macros have typical views only, so they carry a 10% timing derate, and
every figure that rests on them (macro paths, the west end's power and IR
drop) is an estimate. The regfile's shipped Verilog model has single-port
pins, unlike its LEF and Liberty, so the project writes its own model.

Verification
------------

A Python reference model is bit-exact for the decoder and models the event
path, the counters and the log cycle by cycle. It writes the vectors that the
benches read from tests/cases/. The self-checking benches run under Verilator
for the tile and for the top, and every run compares the outputs with the
model. The tile bench ``rs_tile_tb`` has these runs:

================  ============================================================
run               checks
================  ============================================================
``classes``       every error class against the model, clean words included
``backpressure``  ``event_ready`` patterns, a full queue and its drops
``reset``         reset in mid-traffic and the first codeword after it
``correct_off``   ``cfg_correct_en`` = 0 passes the data, with the same flags
                  and events
``sustained``     a codeword every cycle at constant latency
================  ============================================================

The top bench ``vbus_decoder_tb`` has these:

================  ============================================================
run               checks
================  ============================================================
``workload``      sustained traffic with clustered faults, random error classes
                  and management reads. It prints ``FIGURE beats_per_cycle``,
                  ``latency_cycles`` and ``latency_spread_cycles`` and gives
                  the activity for power.
``clean``         error-free traffic gives no flag and no event
``fault_reads``   counter reads during a steady clustered fault. Each response
                  comes within 32 ns (16 cycles for the reserved read cycle,
                  two more, and the link's crossing), and read values never
                  fall or pass the final value.
``reset_core``    the core reset alone for 32 ns in mid-traffic. Outstanding
                  requests get lost responses, a held response completes
                  whole, and a request is offered in the first cycle that
                  ``mgmt_req_ready`` is high.
``reset_mgmt``    the management reset alone for 32 ns, several times in
                  mid-traffic, each at another phase of a request or response
                  transfer, then a request in the first ready cycle. The data
                  path and the final state are unaffected.
``reset_both``    the core reset case with the management reset pulsed around
                  the core reset
``after_reset``   counter, status and log reads right after reset read 0,
                  ``CONTROL`` reads 1
``log``           log records, round-robin order, ``held`` and ``lost``
``overflow``      full queues, dropped events and the status counts
``unaligned``     a 64-bond cluster that starts inside a lane, with its drop
                  rate
``clear``         clears of the counters and the status counts during a steady
                  fault. Counts restart from 0 and are not built on the old
                  values.
``regs``          the register map and bad requests
================  ============================================================

``signoff`` covers the benches on RTL and netlists, coverage, mutants,
equivalence, crossings, timing, layout and IR drop. Project scripts cover the
rest:

- stage balance of T2 to T5 at SS from the final run (requirement 4)
- sink pins of the syndrome and locator registers (requirement 5)
- SLVT share at each level
- scan flush through all nine chains in ``shift``
- a four-state Icarus run in which no control output is unknown after reset
- flat timing of the top with all eight tiles
- floorplan and scan targets of each level: for the tile utilization,
  outline, pins and scan (in CI on the placed tile), for the top the tile
  row, channels, the west end's memories and configuration unit, macro
  halos, pin sides and layers, routing layers and the nine chains (in
  ``make signoff``)

CI runs ``signoff run --only lock,design,bench,coverage,mutants`` at both
levels, the model's tests and a check that the committed vectors match the
generator, the proof of the tile's surviving mutant, the tile flow through
global placement, ``signoff run --early`` on each level, and the floorplan
and scan script. ``make signoff`` rebuilds both levels to GDS, runs the
sign-off command at each and the scripts above beside it. It runs outside
CI.

Known gaps of the benches, from their runs and from reading them:

- Two mutants survive the sign-off command's draw. In the tile, ``~|l2``
  stuck at 0 in the key equation is proved equivalent by
  ``scripts/prove_mutant_key_equation`` (run in CI), which splits the inputs
  on S0 and proves its only assumption, that the three syndrome copies agree,
  for the tile from a zero start. The command's own proof of about a minute
  does not finish, so the mutant still counts as a survivor there. At the
  top, an inverted write clock of one counter memory stores each word half a
  cycle early, so only a read of that word at the edge of the write sees the
  new word. Updates never read the word that W is writing, and a counter read
  in a reserved cycle that does is answered from B, or with 0 after a clear at
  that edge, so the changed read data are never used.
  ``scripts/prove_mutant_counter_ram`` (run in CI) proves this for the update
  unit from reset with its other inputs free, together with the two rules it
  assumes of the configuration unit and the log writer. The memory itself is
  outside the formal model: the step from its behaviour to the condition
  above rests on its simulation model, a check that its write port is driven
  by registers only, and a short simulation. The mutant still counts as a
  survivor in the sign-off command.
- The RTL benches start from Verilator's initial values. Random start states
  are left to the sign-off command's gate simulation, which repeats every run
  on the synthesized and final netlists from three random starts and from all
  ones (passed at both levels on R17).
- Not exercised: the wrap of the 29-bit beat index, a log or status clear
  meeting a grant in mid-traffic, a register write taken up in the three core
  cycles before a carried management reset, ``test_mode`` and scan.
- The drop share of the unaligned cluster is checked within 0.3 to 0.7. The
  exact counts are checked against the model's final state.

RTL freeze
~~~~~~~~~~

The RTL of commit bf780e1 is frozen. The whole sign-off run of the top on R13
(runs/top_full_pass.rst) passed design, bench (16 runs), coverage, mutants,
gate simulation (24 runs), equivalence and the RTL checks, and none of its
misses traced back to the RTL: they were timing, slew, clock slew, IR drop
and DRC of the layout, a scan chain end of the flow, and 16 input bits that
the interface specification ignores, now listed as unread. A change to the
RTL from here on answers a sign-off miss that is traced to it, and reruns
every level from synthesis.

Risks
-----

- The south band. If it overflows at global route it grows, and the die grows
  with it.
- The syndrome trees and the locator broadcast across the tile's width at 62%
  utilization, and with them the stage balance once placed delays are known.
- ``event_ready`` of tile 7 was decided at the west end and crossed about
  900 um of the north band in the same cycle. After the top's clock tree it
  missed setup by 164 ps at SS into tiles 6 and 7 (run R7). Each event port
  now meets a two-entry register slice at the top (``event_slice``), whose
  ready to the tile comes from a register and whose output to the update
  unit is registered too. Transfers still pass one a cycle, and each takes
  one cycle longer to reach its update unit. The drop rates of the
  interface specification, section Event rates, are unchanged in the model.
  The update unit decides the slice's ``out_ready`` in the same cycle, so
  the slice can stand beside its tile or beside its update unit, and one of
  the two crossings carries logic. R15 put slice 7 at the west end and
  missed setup by 37 ps at SS on tile 7's side; the post-route ECO gives
  such a slice a later clock (section Clocks).
- The tiles' inputs. The long deinterleave wires reach the tiles' pins with
  slow edges (R15e: 674 of 2,400 inputs above 320 ps at SS, R15f: 40, worst
  501 ps). The tile's views now give every data input a transition limit,
  the tightest limit of the cell pins it drives less the slew of its own
  wire inside the tile (316 to 320 ps), so the top's repair and the sign-off
  electrical check judge these pins. With these views sign-off failed R15f
  on 41 tile inputs at SS and 9 at FF, and passes R17 with none over.
- The views' input constraints. ``write_timing_model`` evaluates each input
  check once, with an ideal edge at the port and without the derates, and
  writes it as a scalar. At R15f's ten slowest tile inputs at SS this made
  the top's own timing 38 to 56 ps optimistic for setup, almost all of it
  the input buffer's delay at the slow edge, and about 20 ps optimistic for
  hold on the clock side. The tool writes no transition-dependent checks, so
  flat timing of the routed top with the routed tiles and their parasitics
  stays the gate for paths across the tile boundary, and the views serve
  the top's implementation and sign-off run. On R17 flat timing passes by
  0.6 ps at SS on a path from the top into a tile, where the sign-off run
  through the views reads +10.2 ps.
