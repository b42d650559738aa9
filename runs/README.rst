Runs
====

Each row is one run of the flow that decided something. Slack is at SS
(0.63 V, 100 C) with the sign-off constraints at 1.0 GHz, from the flow's own
timing with estimated wires unless the stage says otherwise. Hold is at FF.
Figures that rest on the memories' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area
   * - R1
     - ``rs_tile``
     - 6d52ddf
     - synthesis, queue depth 16
     -
     -
     -
     -
     -
     - 13,002 logic cells
   * - R2
     - ``rs_tile``
     - ef4c973
     - global placement and repair
     - +0.6
     - 0
     - +41.8
     -
     -
     - 16,148 cells, 64.6% with taps
   * - R3
     - ``vbus_decoder``
     - d9e831a
     - global placement, repair and global route of the south band
     - +20.5
     - 0
     - +11.9
     - 0 gcells
     -
     - 32,471 cells, 42.1%
   * - R4
     - ``rs_tile``
     - 19438b9
     - global placement and repair, event port registered
     - +89.6
     - 0
     - +41.8
     -
     -
     - 15,437 cells, 64.6% with taps
   * - R5
     - ``rs_tile``
     - R2's RTL, flow of 0d82c7c
     - clock tree, global route; detailed route stopped at iteration 3
     - +13.6 (global route)
     - 0
     - +10.0
     - 0
     - 714 (unfinished)
     - 17,876 cells, 68.9%

   * - R6
     - ``rs_tile``
     - RTL of 19438b9, flow of 9f7d8b8
     - GDS and whole sign-off (record row missing)
     - +27.2 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0
     - 16,671 cells, 69.0%
   * - R7
     - ``vbus_decoder``
     - 9f7d8b8 and after, R6's tile views
     - clock tree, seven versions; global route without hold repair
     - -164.2 (global route)
     - -450.8
     - -156.9 (no hold repair)
     - 0
     -
     - 42.2% after the tree
   * - R8
     - ``rs_tile``
     - abd297c
     - GDS and whole sign-off, SIGNOFF PASS
     - +33.8 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 16,913 cells, 69.0%

   * - R9
     - ``vbus_decoder``
     - bf780e1, R8's tile views
     - clock tree of the stock builder without long-wire repair; stopped
     -
     -
     -
     -
     -
     -
   * - R10
     - ``vbus_decoder``
     - bf780e1 and a two-tree clock
     - clock tree with hold repair
     - -97.1
     - -3,085
     - +9.8
     -
     -
     - 43.3% after the tree
   * - R11
     - ``vbus_decoder``
     - bf780e1 and the five-region clock
     - clock tree with hold repair
     - -5.4
     - -13.0
     - +10.2
     -
     -
     - 43.1% after the tree
   * - R12
     - ``vbus_decoder``
     - 2250768
     - clock tree, global route; detailed route stopped at 71 shorts
     - -4.4 (tree); -93.7 (global route parasitics)
     - -7.6 (tree)
     - +10.1
     - 0
     - 71 (unfinished)
     - 43.1% after the tree
   * - R13
     - ``vbus_decoder``
     - b5c9198 and a10d054, spine nets renamed
     - GDS; whole sign-off (fails)
     - -30.3 (sign-off); +18.0 (global route)
     - -118.5 (sign-off)
     - -30.6 (sign-off, FF)
     - 0
     - 0 (router); 219 M6.W.2 (sign-off deck, a fifth of the die)
     - 43.2% after global route
   * - R14
     - ``vbus_decoder``
     - efefe5f
     - tree; stopped in global route's repair
     - -15.8 (tree); -78.7 (global route)
     - -16.6 (tree)
     - -9.1 (tree)
     -
     -
     - 43.3% after placement
   * - R14b
     - ``vbus_decoder``
     - a9d86b3
     - detailed route, stopped at 115 violations
     - -0.8 (tree); -21.9 (global route)
     - -1.2 (tree)
     - -9.1 (tree); +10.0 (global route)
     - 0
     - 115 (router, 108 Rect Only on M4 and M5)
     - 43.5% after global route
   * - R15
     - ``vbus_decoder``
     - 9b8cbc8
     - GDS; sign-off without drc, lvs and grid (fails setup and hold)
     - -37.0 (sign-off); -20.4 (global route)
     - -127.8 (sign-off)
     - -1.0 (sign-off, FF)
     - 0
     - 0 (router)
     - 43.5% after global route
   * - R15e
     - ``vbus_decoder``
     - bb6dedb
     - post-route ECO of R15, every net routed again; GDS; whole sign-off, SIGNOFF PASS
     - +13.9 (sign-off); -19.0 (flat)
     - 0 (sign-off)
     - +9.0 (sign-off, FF); +4.9 (flat, FF)
     -
     - 0 (router); 0 judged markers (sign-off deck)
     - 327 cells added to R15
   * - R15f
     - ``vbus_decoder``
     - 42c1b45
     - post-route ECO of R15 with every pin held to 320 ps of slew, every
       net routed again; GDS; ``make signoff`` on the built stages, both
       levels SIGNOFF PASS, every project check passed
     - +14.3 (sign-off); +14.3 (flat)
     - 0 (sign-off)
     - +8.9 (sign-off, FF); +5.8 (flat, FF)
     -
     - 0 (router); 0 judged markers (sign-off deck)
     - 1,475 cells added to R15
   * - R16 (tile)
     - ``rs_tile``
     - 8aa62c7 (sign-off at e13699d)
     - clean rebuild from an empty build folder to GDS; whole sign-off
       with ``--record``, SIGNOFF PASS; every figure equals R8's
     - +33.8 (sign-off)
     - 0 (sign-off)
     - +7.8 (sign-off, FF)
     - 0
     - 0 (router)
     - 16,913 cells, 69.0% before fill
   * - R16a
     - ``vbus_decoder``
     - e13699d
     - placement and clock tree; stopped: the configuration unit moved
       after the placement repair left the repair's buffers in the east
     - -633.0 (after the tree)
     - -3,978
     - +14.8
     -
     -
     -
   * - R16b
     - ``vbus_decoder``
     - 9fffc68
     - placement; stopped: buffers kept by global placement held the
       unit's internal nets in the east
     - -379.1
     - -1,042.9
     - +11.9
     -
     -
     -
   * - R16c
     - ``vbus_decoder``
     - 69c0621
     - placement, tree, global route, detailed route stopped in its sixth
       pass: the unit's moved cells stood in a diamond of full rows
     - +27.1 (global route)
     - 0
     - +7.6
     - 0
     - 7,561 after pass 4
     -
   * - R16d
     - ``vbus_decoder``
     - 10f7d26
     - placement, tree, global route; lost in detailed route after
       pass 0 when its machine was replaced, with its build folder
     - +18.1 (global route)
     - 0
     - +5.9
     - 0
     - 11,943 after pass 0
     -
   * - R17 (tile)
     - ``rs_tile``
     - 603ad6a
     - rebuild from an empty build folder to GDS; whole sign-off with
       ``--record``, SIGNOFF PASS; every figure equals R16's
     - +33.8 (sign-off)
     - 0 (sign-off)
     - +7.8 (sign-off, FF)
     - 0
     - 0 (router)
     - 16,913 cells, 69.0% before fill
   * - R17
     - ``vbus_decoder``
     - 603ad6a
     - rebuild from an empty build folder with M5 straps of each rail
       every 5.4 um; placement, tree, routes, two ECO rounds, GDS; whole
       sign-off with ``--record``, SIGNOFF PASS; every project check passed;
       at 94657ed the hand-off views and ``signoff run --release`` at both
       levels, SIGNOFF PASS (Release 1.0)
     - +10.2 (sign-off); +0.6 (flat)
     - 0 (sign-off)
     - +10.1 (sign-off, FF); +6.7 (flat, FF)
     - 0 (global route, 17.76% used)
     - 0 (router); 0 judged markers (sign-off deck)
     - 310 cells added by the ECO rounds

The records:

- R1, R2 and R4, `the tile through placement <tile_trial.rst>`_
- R3, `the top through placement <top_trial.rst>`_
- R5, `the tile's clock tree and routing, first attempt <tile_backend.rst>`_
- R6 and R8, `the tile's full passes <tile_full_pass.rst>`_
- R7, `the top's clock tree <top_clock_tree.rst>`_
- R9 to R15, R15e and R15f, `the top's full pass <top_full_pass.rst>`_
- R16, R16a to R16d, R17 and Release 1.0, `closure and the clean rebuild <closure.rst>`_
