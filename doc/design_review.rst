Design review
=============

The plan was given, with the requirements, to reviewers who had no part in
it. They worked concrete cases through it step by step and reported only the
faults that they could show. Each of their findings was checked, and the plan
now carries the fix. The last section adds what the runs showed later.

Runs named ``test=...`` are runs of the tile bench (``rs_tile``) or of the
top bench (``vbus_decoder``). They run in the bench check of CI and of the
whole sign-off runs of the tile and the top (R17), whose gate simulation
repeats them on the synthesized and final netlists. The full flow
has passed at both levels, so the rows that it covers name the run, as the
run records give it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A clean codeword has four zero syndromes, so both locator choices give
       (0, 0, 0). All 36 positions are then roots, 36 never equals degree 0,
       and every clean codeword was flagged uncorrectable and logged.
     - high
     - Degree 0 uses the locator (1, 0, 0), which has no root. A clean
       codeword writes no event.
     - the decoder model's error-class tests (CI), ``rs_tile``
       ``test=classes``, ``vbus_decoder`` ``test=clean``
   * - DR-2
     - Under a steady clustered fault every tile sends one event a cycle.
       Each update read its macro in every cycle and events win the read
       port, so a management counter read never finished, the responses
       behind it stalled and ``mgmt_req_ready`` stayed low.
     - high
     - An update of the word held in the bypass needs no read. One read cycle
       in 16, counted from reset, belongs to the configuration unit, so a
       read is served within 16 cycles. A read of the bypassed word returns
       the bypass value.
     - ``vbus_decoder`` ``test=fault_reads``
   * - DR-3
     - ``core_rst_n`` alone set the request FIFO's read pointer to 0 while its
       write pointer stayed at 6, so six old requests ran again after the
       release. ``mgmt_rst_n`` alone replayed old responses the same way.
     - high
     - Either reset clears both sides of both FIFOs. The link takes nothing
       and offers no response until both domains are out of reset, and every
       request lost to a reset gets a lost response.
     - ``vbus_decoder`` ``test=reset_core``, ``test=reset_mgmt``,
       ``test=reset_both``, ``test=after_reset``
   * - DR-4
     - Nothing wrote the counter macros before use. From an all-ones start
       every count was saturated, so the netlist simulation and the first
       counter check failed, and silicon would report garbage after power-up.
     - high
     - Each update unit keeps 36 word-written flags, cleared by the core
       reset and by a counter clear, and a word not written since reads as
       0. There is no clearing walk, which would drop events after every
       reset.
     - ``signoff`` gatesim from three random starts and from all ones, on
       the synthesized and final netlists (passed at both levels on R17),
       ``vbus_decoder`` ``test=after_reset``
   * - DR-5
     - The configuration and status registers and the bypass tag sat behind
       clock gates enabled only by their write strobe. During a synchronous
       reset the gate stayed closed, and the reset never took effect.
     - high
     - A gated group that holds reset registers has the synchronized reset
       ORed into its enable. The plan lists the gated groups.
     - the four-state reset check on the RTL and the synthesized netlists
       (passed on R17), ``rs_tile`` ``test=reset``,
       ``vbus_decoder`` ``test=reset_core``, ``test=reset_mgmt``
   * - DR-6
     - The plan's own estimates (T2 at 450 ps, T5 at 650 ps) miss
       requirement 4 by 50 ps, and T2 cannot get deeper.
     - high
     - Every stage is budgeted at 450 to 600 ps at SS after placement. T4 and
       T5 are pulled in by logic design, sizing and SLVT under a 580 ps
       register-to-register constraint that only the tile flow reads. The
       sign-off SDC stays at 1.0 ns.
     - the stage-balance script on the routed tile, in ``make signoff``
       (R17: T2 to T5 at most 39.4 ps behind the worst path), seen to fail
       on a bad input
   * - DR-7
     - A die 110 um tall left 15 um for the north band, which had to carry
       8 x 66 event wires (97% of the M4 and M6 tracks). The 1,152 wires of
       the south band took 94% of M4 and M6.
     - high
     - The event port carries one corrected symbol per 16-bit transfer, so
       the north band needs about 152 wires. The south band is budgeted on
       M2, M4 and M6 at about 55 um, and the top is about 1,030 x 122 um.
     - the top's global route (R17: no overflow, 17.76% of the capacity)
       and the south band's congestion report after placement (R17: 0 of
       133,476 gcells overflowed). The die came out at 899.4 x 115.3 um.
   * - DR-8
     - An uncorrectable record needs S0 to S3 at T5, but only S0 and S1 were
       carried past T3, so the record could not be formed.
     - medium
     - All four syndromes travel to T5. Their extra sinks count toward
       requirement 5.
     - ``vbus_decoder`` ``test=log``, the sink-pin script in ``make
       signoff`` (R17: 21, limit 24, where R6 had 25 and failed)
   * - DR-9
     - Events were dropped inside the tile and no port said so, so the top's
       dropped and corrected counts went wrong exactly when drops occurred.
     - medium
     - The tile has ``event_dropped`` and ``out_corrected`` ports, and the top
       counts corrected, uncorrectable and dropped codewords from them.
     - ``rs_tile`` ``test=backpressure``, ``vbus_decoder`` ``test=overflow``
   * - DR-10
     - A 64-bond cluster that starts inside a lane spans nine lanes and gives
       one codeword two symbol errors on every beat. The plan's claims of at
       most one symbol for 64 bonds and one update a cycle did not hold.
     - medium
     - The specification states 57 bonds at any alignment or 64 aligned to a
       lane, and gives the drop rate of the unaligned case.
     - ``vbus_decoder`` ``test=unaligned``
   * - DR-11
     - With 32 mW of macros at the west end (about 3 to 4 W/mm2) and power
       sources at a 40 um pitch, the top's drop comes to 3 to 4%, above its
       share of 2.0% and the 3% total.
     - medium
     - Power bonds are modeled on a 20 um grid for each rail, and the limit
       is split as 0.5% in the tile and 2.5% at the top.
     - ``signoff`` ir: tile 0.378% at its sustained power, top
       1.87% on VDD and 2.01% on VSS at the sustained power (R17),
       estimates since the memories have typical views only. The top's grid
       was changed for R13's 7.5%, and its M5 straps for the south band's
       2.59% at the sustained power (plan, section Power).
   * - DR-12
     - 3,300 um2 of cells in a core of 100 x 50 um is 66%, not 62%.
     - medium
     - The tile core is about 104 x 52 um, re-derived after the first
       synthesis, and the row length, band lengths and pin pitches follow.
     - the tile's floorplan check in CI and in ``make signoff``: on R17
       62.2% before placement and 64.5% placed (limit 75%), core
       90.3 x 45.1 um. It was seen to fail on a bad input.

Second reading
--------------

A second reading of the plan found five more faults, mostly where the two
clock domains meet.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - A management reset cleared the management domain and the FIFOs but
       left the configuration unit working on a request. After the release
       its response entered the empty FIFO and answered a request that the
       fabric no longer had outstanding.
     - high
     - The carried management reset aborts the request in progress, with its
       memory read and response.
     - ``vbus_decoder`` ``test=reset_mgmt``
   * - SR-2
     - Each domain's reset was asserted asynchronously into live logic of the
       other domain. A FIFO pointer could then clear at the edge at which the
       other side wrote, and registers there changed in the middle of a
       transfer.
     - high
     - A carried reset passes three flops in the receiving clock. Both sides
       stop their FIFO ports before either pointer clears, and each reset
       stays low for at least 32 ns.
     - ``vbus_decoder`` ``test=reset_core``, ``test=reset_mgmt``,
       ``test=reset_both``, ``signoff`` crossings (structure only, passed
       on R17)
   * - SR-3
     - A core reset cleared the response path while a response word was
       offered. The word was withdrawn, which only a management reset may
       do, and a packet of several words was cut.
     - high
     - Responses are held whole in the management domain before they are
       offered, and only the management reset clears them.
     - ``vbus_decoder`` ``test=reset_core``
   * - SR-4
     - After a counter clear the bypass still held the last word written.
       The next update of that lane took its old value from the bypass, so
       the count went on from before the clear.
     - medium
     - A clear empties the bypass and marks every word unwritten. An update
       written at the clear's edge is lost.
     - ``vbus_decoder`` ``test=clear``, the model's bypass tests
   * - SR-5
     - Port delays set against the clock pin leave out the insertion delay.
       With about 300 ps of latency at SS, each of the 2,304 bond inputs
       would need about 300 ps of hold delay (some 23,000 delay cells), and
       the L2 outputs would keep about 170 ps after the launch.
     - high
     - Budgets count from the mean clock arrival at the port registers
       (``at_mean_arrival`` in every SDC), so the chip's clock is balanced to
       the block's mean insertion delay at its ports. The plan gives a
       per-corner insertion delay budget for integration. Short early
       branches for the boundary registers are planned with the clock tree.
     - ``signoff --early`` sdc on both levels (CI), ``signoff`` clocks:
       port registers within 6.7 ps of the mean in the tile, within
       47.3 ps on ``core_clk`` (limit 50) and 11.2 ps on ``mgmt_clk`` (limit
       100) at the top (R17). The means at each corner are in the
       integration notes, section Clocks.

Found in the runs
-----------------

The top's runs R15e and R15f showed two more weaknesses, both where the top
sees a tile only through its timing view. Both are fixed, and R17 passes
the checks that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FR-1
     - The tile's Liberty from ``write_timing_model`` gives each input a
       scalar setup and hold constraint, so the slew at a tile pin does not
       enter the top's timing. R15e passed sign-off (setup +13.9 ps at SS)
       while flat timing missed setup by 19.0 ps into tile 7's
       ``cw_data[15]``. Its edge arrived with 704 ps of slew, and the path
       from the pin to the register took 117 ps where the view allows about
       33 ps.
     - high
     - Flat timing of the top with the eight routed tiles, at SS and FF in
       both modes, is the timing gate at the top, and ``make signoff`` runs
       it beside sign-off. The views alone do not gate the top.
     - ``make flat-timing`` on R17: setup +0.6 ps at SS (top to tile),
       hold +6.7 ps at FF. Its rule for drivers without a load was seen to
       fail on a bad input. At R15f's ten slowest tile inputs the views were
       38 to 56 ps optimistic for setup at SS against flat timing,
       and ``write_timing_model`` writes no transition-dependent checks (run
       record, Closure, section Scalar input constraints).
   * - FR-2
     - The post-route ECO judged the tile inputs on R15's extraction, where
       40 of them had 167 to 288 ps of slew, under its repair's 10% margin,
       and left them alone. Routing every net again loaded them more (``net20899``
       went from 21.0 to 47.9 fF), and R15f has 40 of the 2,400 tile inputs
       above the cells' 320 ps at SS, the worst 501 ps at
       ``u_tile_0/cw_data[253]``. The tile's view gives its inputs no
       transition limit, so neither repair nor the sign-off electrical check
       sees them.
     - medium
     - The tile's views give every input a transition limit, the tightest
       limit among the cell pins that it drives less the slew that its wire
       inside the tile adds. The top's repair and the sign-off electrical
       check then see these pins.
     - the sign-off electrical check with these views, which fails R15f on
       41 tile inputs at SS and 9 at FF, and passes R17 with every tile
       input within its limit at every corner.
