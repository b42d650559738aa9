Tile through placement
======================

R1 and R2 took ``rs_tile`` from the RTL through synthesis, scan swap,
floorplan, global placement and repair, on 4 threads (about 9 minutes for
the whole chain).

Queue depth from the first synthesis
------------------------------------

With the planned 16 entries the tile synthesized to 13,002 logic cells
(13,560 with buffers and ties, as the sign-off command counts them), against
the 25,000 that the plan had estimated. The syndrome and locator logic
mapped to far fewer XOR cells than estimated, because ABC shares terms. The
allowed range for the queue is 8 to 24 entries, so we took 24, the depth
nearest 25,000 cells. The tile then has 14,479 logic cells (15,188 in all)
and 3,353 flops. The planned size is corrected to this figure, not padded.

============================  ==========  ==========
figure                        depth 16    depth 24
============================  ==========  ==========
logic cells                   13,002      14,479
cells with buffers and ties   13,560      15,188
flops                         2,838       3,353
============================  ==========  ==========

Placement
---------

The core is 89.9 x 44.8 um (2.006:1) at 62.4% before placement, sized by the
flow from the scan netlist. After placement and repair it holds 16,148 cells
at 64.6% with taps.

=======================================  ================
figure (SS, sign-off SDC at 1,000 ps)    R2
=======================================  ================
setup WNS                                +0.6 ps
setup TNS                                0
hold WNS (FF)                            +41.8 ps
setup WNS / TNS, flow SDC (580 ps)       -3.2 / -41.5 ps
SLVT share                               2.6% (423 cells)
stage balance, T2 / T3 / T4 / T5         54.1 / 4.4 / 2.7 / 0 ps behind
sink pins, worst register                24 (limit 24)
=======================================  ================

The worst sign-off path runs from the queue's head pointer through the 24:1
selection of the head entry to the ``event_data`` ports::

  Startpoint: u_event_queue/head_q[2]
  Endpoint: event_data[8] (output port clocked by core_clk)
    57.4   57.4 ^ u_event_queue/head_q[2]/QN (SDFHx4_ASAP7_75t_L)
    ...    (three buffer levels for the head pointer's load)
    48.0  467.1 v output311/Y (BUFx2_ASAP7_75t_L)
  -500.0  470.0   output external delay
           2.2   slack (MET)

That margin would not survive the clock tree and routing. So in R4 the
event port outputs come straight from registers, with the same cycle
behaviour at the ports (the tile bench compares every cycle). The next
transfer is formed from registers for the taken and the held case, and
``event_ready`` selects between them last. The head pointer has four copies,
one for each 16-bit word of the head entry.

=======================================  ================  ================
figure (SS, sign-off SDC at 1,000 ps)    R2                R4
=======================================  ================  ================
setup WNS                                +0.6 ps           +89.6 ps
setup TNS                                0                 0
hold WNS (FF)                            +41.8 ps          +41.8 ps
setup WNS / TNS, flow SDC (580 ps)       -3.2 / -41.5 ps   -3.8 / -16.8 ps
SLVT share                               2.6%              1.5% (224 cells)
cells after placement                    16,148            15,437
flops                                    3,353             3,389
stage balance, T2 / T3 / T4 / T5         54.1 / 4.4 /      55.8 / 4.6 /
(behind the worst, limit 150 ps)         2.7 / 0 ps        2.6 / 0 ps
sink pins, worst register                24                24
=======================================  ================  ================

The worst path of R4 runs from ``event_ready`` (580 ps budget) through two
gates and their buffers into a head pointer copy, with 89.6 ps to spare. The
stage worst paths are 490.6 ps (T2), 540.9 ps (T3), 553.1 ps (T4) and
548.5 ps (T5), all inside the plan's 450 to 600 ps budget::

  T2  codeword_q[235] -> u_syndrome/syndrome_q_copy[79]        490.6 ps
  T3  u_syndrome/syndrome_q_copy[6] -> lambda1_q_copy[6]        540.9 ps
  T4  lambda1_tower_q[6] -> u_root_search/inverse_q[2]          553.1 ps
  T5  u_root_search/inverse_q[3] -> u_correct/out_data[19]      548.5 ps

The sink-pin limit is met exactly, at the event stage's syndrome register
(24 pins), so any growth there needs another copy.

Faults found and fixed on the way
---------------------------------

- The stock pin placer moved the tile's pins during placement, which the
  floorplan check caught (pins off their edge and out of symbol order). The
  pins are now placed by the floorplan script and fixed.
- The kit's adder map built the 29-bit beat counter from rippling half
  adders, 222 ps over the flow's 580 ps. The adder map is off, and adders are
  mapped for delay.
- Mapping to LVT and SLVT in synthesis gave 32% SLVT before placement. The
  tile is now mapped to LVT, and repair brings in SLVT only where a path
  needs it.

Not checked in these runs: the clock tree, routing, IR drop of the tile's
grid, and anything at the FF corner beyond hold with ideal clocks.
