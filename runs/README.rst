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

The records:

- R1, R2 and R4, `the tile through placement <tile_trial.rst>`_
- R3, `the top through placement <top_trial.rst>`_
- R5, `the tile's clock tree and routing, first attempt <tile_backend.rst>`_
