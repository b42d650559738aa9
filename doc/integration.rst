Integration notes
=================

``vbus_decoder`` is delivered as a hard block in ASAP7. Its eight ``rs_tile``
copies stand in one row over a routing band along the south edge, and the nine
counter and log memories fill the west end. Bond data enter on the south edge
under the tile row, corrected data leave on the north edge above their tiles,
and the management link, the resets and the test pins enter on the west edge.
The block uses M1 to M7 for signals and M8 and M9 for its own power mesh.

The figures below come from run R17, which rebuilt both levels from an
empty build folder at commit 603ad6a, from its run record (Closure of the
slow tile inputs and the clean rebuild, section The rebuild at sustained
power) and from its sign-off reports. The tile came out of R17 as it did of
R8. A figure that R17 did not measure names the run that did.

Outline and pins
----------------

The die is 899.37 x 115.29 um, with its origin at the south-west
corner and the core 1.08 um inside each edge. Every signal pin stands on the
die edge. The spans are pin centers in um.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - layer
     - span
   * - ``bond_data``, ``bond_valid``
     - 2,305
     - south
     - M5
     - x = 116.1 to 892.7, lane 0 at the west, about 0.34 um apart,
       ``bond_valid`` at x = 504.4
   * - ``core_clk``
     - 1
     - south
     - M7
     - x = 449.7
   * - ``l2_data``, ``l2_uncorrectable``, ``l2_valid``
     - 2,057
     - north
     - M5
     - x = 126.3 to 891.7, codeword k above tile k
   * - ``mgmt_clk``, ``mgmt_rst_n``, ``mgmt_req_*``
     - 36
     - west
     - M6
     - y = 70.1 to 113.6, ``mgmt_clk`` at the top
   * - ``mgmt_rsp_*``
     - 34
     - west
     - M6
     - y = 27.8 to 68.8
   * - ``core_rst_n``, ``test_mode``, ``scan_en``
     - 3
     - west
     - M6
     - y = 24.1 to 26.6
   * - ``scan_in``, ``scan_out``
     - 18
     - west
     - M6
     - y = 1.7 to 22.9, chain 8 at the top
   * - ``VDD``, ``VSS``
     - 45 straps each
     - top face
     - M9
     - full core height, see `Power`_

Each ``l2_`` pin stands straight above the tile pin that drives it, and each
feeder register stands right above its bond pin, so the bond and L2 wiring of
the chip meets the block in lane order and in codeword order with no sorting
outside.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``mgmt_clk`` at 500 MHz, with no phase
relation between them. Each clock has its own tree inside the block. The port
budgets count from the mean arrival of the clock at the block's own
registers, so the chip must know that arrival at each corner. The sign-off
clock check of R17 measured it from the clock pin, with the pin driven as in
the constraints:

======  =================  =================  ===========================
corner  ``core_clk`` mean  ``mgmt_clk`` mean  port registers from the mean
======  =================  =================  ===========================
SS      495 ps             146 ps             47.3 ps / 11.2 ps
TT      371 ps             105 ps             38.6 ps / 8.4 ps
FF      304 ps             83 ps              32.8 ps / 6.9 ps
======  =================  =================  ===========================

The last column gives the worst port register of ``core_clk`` and of
``mgmt_clk`` against its mean. The sign-off limit is 5% of the period, so
50 ps and 100 ps.

The chip's tree must treat each clock pin of the block as a sink with the
insertion delay of this table behind it. The registers that drive the bond
inputs and those that capture ``l2_`` must see the clock edge when the
block's registers do, at every corner. The ratio of SS to FF inside the block
is about 1.6, and a chip tree balanced at one corner alone will be off at the
others. Any difference between the chip's clock at its own registers and the
mean above is charged to the port budgets.

The ``l2_`` outputs leave the tiles' output registers. Each tile's clock pin
is aimed at the mean of the top's registers less the tile's own insertion
delay (225 ps at SS, 129 ps at FF), so those registers switch near the mean
too.

Port budgets
------------

The functional constraints give every port a budget against the mean arrival
of its clock. Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and
every output as loaded by 5 fF, so a weaker driver or a heavier load outside
comes out of the budget.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside, min / max
     - what the block assumes outside
   * - ``bond_data``, ``bond_valid``
     - ``core_clk``
     - input 0 / 400 ps
     - data from the bond receivers reach the pins at most 400 ps after the
       mean and change no earlier than the mean
   * - ``l2_data``, ``l2_uncorrectable``, ``l2_valid``
     - ``core_clk``
     - output 0 / 500 ps
     - the fabric needs at most 500 ps for its wire and setup, and no hold
       beyond the mean
   * - ``mgmt_req_valid``, ``mgmt_req_data``, ``mgmt_rsp_ready``
     - ``mgmt_clk``
     - input 0 / 1,000 ps
     - half of the 2 ns period outside
   * - ``mgmt_req_ready``, ``mgmt_rsp_valid``, ``mgmt_rsp_data``
     - ``mgmt_clk``
     - output 0 / 1,000 ps
     - half of the 2 ns period outside
   * - ``scan_out[0]`` to ``scan_out[7]``
     - ``core_clk``
     - output 0 / 50 ps
     - data only in shift, since chains 0 to 3 leave tile 7 at the east end
       for pins at the west end
   * - ``scan_out[8]``
     - ``mgmt_clk``
     - output 0 / 1,000 ps
     - as the management link
   * - ``scan_in``
     - none
     - held at 0
     - tied low outside the block in functional operation
   * - ``core_rst_n``, ``mgmt_rst_n``
     - none
     - at most 1,000 ps to its synchronizer
     - asynchronous, see `Resets`_

In shift mode both clocks run at 10 ns, and every port has 0 / 2,000 ps
against the mean of its clock. The resets then reach every register past
their synchronizers and must arrive within 2,000 ps.

The constraints carry 30 ps of setup and 8 ps of hold uncertainty on both
clocks, with derates of 5% early and late and 10% on the memories.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own clock. Both clocks must run during a
reset, and each reset must stay low for at least 32 ns. Outside a reset
either clock may stop. The link then waits until it runs again. No order is
required. Either reset may come alone, and both may come together or overlap,
since each is carried into the other domain and clears the link's FIFOs from
both sides.

At power-up both resets are held low for the 32 ns with both clocks running,
and they may be released in either order. After the release:

- the core domain takes its first beat at the fourth rising ``core_clk`` edge
  after ``core_rst_n`` rises (the fifth if the rise falls in the setup window
  of the first)
- ``mgmt_req_ready`` rises no later than 16 ``mgmt_clk`` cycles after the
  later of the two releases

``test_mode`` must be 0 in functional operation. With ``test_mode`` at 1 the
synchronizers are bypassed and the resets come straight from the pins. What
each reset clears and leaves is given in the interface specification,
section Resets.

Management link
---------------

The link is specified in the interface specification, sections Management
link, Registers and Collisions. Its ports are timed on ``mgmt_clk`` with the
budgets above, and everything that crosses to ``core_clk`` does so inside the
block.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, always on.

======  ==================================================================
layer   use
======  ==================================================================
M1, M2  rails along the rows
M5      straps 0.12 um wide, one of each rail every 5.4 um, and 0.216 um
        every 1.08 um over the memories
M7      straps 0.544 um wide every 10.8 um over each tile, down to the
        tile's own grid on M6
M8      straps 2.0 um wide every 10 um
M9      the block's supply pins, 1.6 um wide, one strap of each rail every
        20 um (``VSS`` at x = 5.28 + 20k um, ``VDD`` at x = 15.28 + 20k um,
        k = 0 to 44)
======  ==================================================================

The chip feeds the block through the M9 straps. The sign-off IR analysis
takes the supply as ideal at one point every 20 um along each M9 strap, the
first 10 um from its south end (y = 11.07 to 111.07 um), where the power bonds
above the block are to stand. That is 270 points on each rail, and the
chip's bonds must feed at least these points for the figures below to hold.
The drop in the chip's grid and in the bonds themselves is not in the
figures.

Static IR drop is limited to 3% per rail, split as 0.5% in the tile and 2.5%
at the top, because the two drops add.

=====  =======  =====================================  ======
level  limit    static drop                            run
=====  =======  =====================================  ======
tile   0.5%     0.378% on ``VDD`` (2.6 mV) at its      R17
                sustained power
top    2.5%     1.87% on ``VDD`` (13.1 mV), 2.01% on   R17
                ``VSS`` (14.1 mV), both at counter
                memories
=====  =======  =====================================  ======

Power at TT over the top workload's 2,920 ns of traffic is 203.2 mW
(R17), with each tile at the 10.26 mW of its own sustained run. The top's
drop and power are estimates, because the memories have typical views only
and their power rests on those views and on the figures listed for sign-off
(3.5 mW for each register file, 4.0 mW for the log).

Scan
----

The block has full scan in nine chains, each on one clock. Shift runs at
100 MHz on both clocks. The scan flush of R17's final netlist shifted
through every chain:

======  ============  ======================================  ===========  =========
chain   clock         path                                    flops        at output
======  ============  ======================================  ===========  =========
0 to 2  ``core_clk``  chain c of tiles 0 to 7, west to east   6,840 each   upright
3       ``core_clk``  chain 3 of tiles 0 to 7                 6,848        upright
4 to 6  ``core_clk``  the top's own ``core_clk`` flops        1,366 each   upright
7       ``core_clk``  the top's own ``core_clk`` flops        1,367        inverted
8       ``mgmt_clk``  the top's own ``mgmt_clk`` flops        231          inverted
======  ============  ======================================  ===========  =========

That is 33,064 flops. The four flops of the two reset synchronizers stay
outside the chains. The longest chain loads in about 68.5 us at 100 MHz.

``scan_en`` at 1 shifts the chains and opens every clock gate through its
test enable. ``test_mode`` at 1 takes the resets past their synchronizers,
and the tester must hold both resets still while it shifts. Both are 0 in
functional operation.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final routed
databases into ``build/handoff/NAME/``, for ``vbus_decoder`` and for
``rs_tile``:

==========================  ====================================================
view                        contents
==========================  ====================================================
GDS                         the layout, the top's with the tiles merged in
abstract LEF                outline, pins and obstructions
Liberty                     SS, FF and TT, one corner each, the top's written
                            with the tiles' views inside it
routed netlist              Verilog of the final database
LVS netlist                 the same with power pins and physical cells
SPEF                        SS, TT and FF, from the flow's extraction rules
SDC                         ``func`` and ``shift``, each standing alone
manifest                    every file with its size and sha256, the commit and
                            whether the tree was clean
==========================  ====================================================

The chip needs the ``vbus_decoder`` set. The ``rs_tile`` set serves flat
timing of the top. None of it is committed.

Known limits
------------

- The memories are the kit's ``fakeregfile_128x64`` and ``fakeram_256x64``.
  They have typical timing views only, so their cell delays carry 10% of
  derate, and every figure that rests on them is an estimate. At SS the
  worst setup path into a memory ends at the log memory's write data
  (+14.5 ps in R17); the block's worst (+10.2 ps) ends in the configuration
  unit and passes no memory. The kit gives neither memory a layout, so the
  GDS holds them as empty cells and sign-off takes them as their LEF pins.
- The top's IR drop and power are estimates, as above.
- The tile's Liberty gives each input a scalar setup and hold constraint,
  which ``write_timing_model`` evaluates at an ideal edge and without the
  derates. Measured at the ten slowest tile inputs of run R15f at SS, the
  top's own timing through the views was 38 to 56 ps optimistic for setup,
  and about 20 ps optimistic for hold on the clock side; FF and the shift
  mode were not measured. The timing gate at the top is flat timing with the
  eight routed tiles and their parasitics, and the views alone are not. On
  R17 flat timing passes at SS and FF in both modes with setup +0.6 ps at SS
  (a path from the top into a tile) and hold +6.7 ps at FF, while the
  sign-off run through the views gives setup +10.2 ps at SS and hold
  +10.1 ps at FF. An integrator who times the block from its Liberty alone
  reads these larger margins; the flat ones are the block's.
- Each data input of both levels' Liberty carries a transition limit, taken
  from the cell pins it drives inside (316 to 320 ps for the tile). Inputs
  that drive nothing (``mgmt_req_data[27:12]``) have none. On R17 no pin of
  the top, tile inputs included, is above its limit at any corner; the
  electrical check's worst pin has 288 ps at SS against 320 ps.
- The sign-off DRC deck ran on 216 of the die's 1,080 windows. The kit has no
  LVS deck, so LVS traced the GDS's metal and vias to the cells' pins. At the
  top the tiles were traced to their pins only, and each tile's inside was
  traced in its own sign-off.
- Only shifting was checked on the netlist (the scan flush). No capture
  patterns were generated, and the benches do not exercise ``test_mode`` or
  scan.
- R17 rebuilt both levels from synthesis in an empty build folder, but with
  the targets that ``make signoff`` runs invoked one after another (the
  tile's stages and views, its sign-off, the top's stages and ECO rounds, the
  top's sign-off and the project checks), not as the single ``make signoff``
  command. Its hand-off views were written at commit 94657ed by ``make
  handoff`` from a clean tree, and ``signoff run --release`` passed at both
  levels on the same databases.

Rebuilding
----------

Three targets rebuild the delivery from the repository:

- ``make signoff`` rebuilds each stage of both levels whose inputs have
  changed, runs the sign-off command at each level and the project's checks
  beside it (flat timing, the scan flush, stage balance, sink pins, the SLVT
  share, both levels' floorplan checks and the four-state reset check).
  ``SIGNOFF_ARGS=--record`` writes the figures to ``runs/signoff.csv``.
- ``make handoff`` writes the views above from the final databases.
- ``make release`` runs ``make signoff`` and then ``make handoff``.

After a rebuild, every figure in this note is taken again from the new
run's record.
