Top through placement
=====================

R3 took ``vbus_decoder`` from the RTL through synthesis, scan swap,
floorplan, global placement, repair and a global route that measures the
south band. The eight tiles are hardened blocks with the LEF and the SS and
FF Liberty views written from the placed tile of R2 (ideal clocks, estimated
wires). The memories' views are typical only, with a 10% derate, so every
figure here that rests on them is an estimate.

Floorplan
---------

The die was sized from the real tile (91.9 x 47.0 um with its margin) and the
synthesized area, not from the plan's first estimate.

==========================  =================  ======================
item                        plan               R3
==========================  =================  ======================
die                         1,030 x 122 um     892.4 x 115.0 um
channel between tiles       10 um              5.4 um
south band                  55 um              55.1 um
north band                  10 um              10.8 um
feeder rows                 along south edge   2,304 flops in 5 rows
==========================  =================  ======================

The nine memories stand in three columns at the west end, mirrored so that
their pins face east into the logic beside them.

Results
-------

==============================  ===================
figure (SS, 1,000 ps)           R3
==============================  ===================
setup WNS / TNS                 +20.5 ps / 0
hold WNS (FF)                   +11.9 ps
feeder to tile WNS              +192.8 ps
utilization                     42.1%
SLVT share                      11.5% (3,948 cells)
cells after placement           32,471
==============================  ===================

The global route has no overflow on any layer. In the south band the mean
use of horizontal capacity is 54.4%, and it peaks at 100% in two gcells just
under the middle tiles, where half of the byte lanes cross (see the
congestion picture). M2 carries 41.8% of its capacity there. So the band of
55 um is kept. It is not shrunk yet, because routing has not been run.

.. image:: pictures/top_congestion.png

Faults found and fixed on the way
---------------------------------

- With the kit's adder map the 24 saturating status counters became ripple
  chains and missed by 45 ps. The adder map is off, as in the tile.
- The first repair stopped at zero slack, and the event-ready path to tile 7
  (about 800 um from the west end) missed by 1 ps. Repair now aims 20 ps
  above zero.

The slowest paths are single-cycle runs of about 800 um from the west end
to the far tiles (event ready and the status flags), with about 20 ps to
spare at placement. Not run: the clock tree, detailed routing, IR drop and
the whole sign-off.
