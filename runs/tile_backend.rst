Tile clock tree and routing, first attempt
==========================================

R5 took the tile of R2's RTL (before the event port was registered) from its
placement through scan stitching, the clock tree, global and detailed
routing, on 4 threads. Detailed routing was stopped by hand after 73
minutes, so there is no routed database, GDS or whole sign-off run yet.

Hold on the codeword inputs
---------------------------

The first clock tree took 690 hold buffers, most of them on ``cw_data``. The
input register sits behind its own clock gate, and that branch was the
latest of the tree, about 5 ps after the mean arrival at SS. Its hold is
also read from the early, derated arrival of a register at the mean against
its own late arrival, which costs about 20 ps. Before repair the codeword
inputs had -5.2 ps of hold at SS and +3.5 ps at FF, both under the flow's
10 ps margin.

- The gated branch's clock buffers are upsized, which puts the input
  register on the mean arrival.
- The codeword's minimum input delay is 40 ps instead of 30 ps. The feeder
  rows lie at least 40 um of band wire below the tile, which adds about
  10 ps at FF to a feeder's 30 ps clock-to-output. The top must therefore
  deliver ``cw_data`` no earlier than 40 ps after the tile's mean clock
  arrival at FF, and the top's constraints still have to say so.

Scan stitching by location alone took 2,373 hold buffers. Stitched after the
tree along its leaves from west to east, the repair took 412 at the clock
tree (283 of them on scan inputs) and 16 more at global route. The four
chains hold 842, 842, 842 and 843 flops, and the scan flush check shifted a
pattern through all of them on the global-routed netlist.

Figures
-------

Slack with the sign-off constraints and parasitics estimated from the
placement.

=====================  ==============  ==============  ==============  ==============
stage                  SS setup (ps)   SS hold (ps)    FF setup (ps)   FF hold (ps)
=====================  ==============  ==============  ==============  ==============
after the clock tree   +2.4, TNS 0     +9.7, TNS 0     +182.1, TNS 0   +10.0, TNS 0
after global route     +13.6, TNS 0    +9.7, TNS 0     +186.2, TNS 0   +10.0, TNS 0
=====================  ==============  ==============  ==============  ==============

The global route left no overflow after two extra iterations, with 29.4% of
the capacity used (M2 50%, M3 45%, M5 9%, M6 2%) and 121,810 um of wire. The
tile then had 17,876 cells at 68.9% and 3.9% SLVT.

Detailed routing
----------------

================  ===========  ==========
iteration         violations   elapsed
================  ===========  ==========
1                 6,261
2                 815
3 (30% through)   714          73 min
================  ===========  ==========

Almost all the wiring sits on M2 and M3, while M5 and M6 are nearly empty.
The next run raises the global-route adjustment on M2 and M3 so that longer
wires move up, and starts from the placement of R4. Not run: antennas, fill,
GDS, extraction, views from the routed tile and the whole sign-off.
