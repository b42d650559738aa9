Top clock tree
==============

R7 is the top's clock tree on the placed top of commit 9f7d8b8 and after,
with the views of the routed tile of R6 (insertion delay 217.7 ps at SS,
128.6 ps at FF). The slack and arrivals below are at SS from placement
parasitics, read from the tree before repair (``4_1_tree.odb``). Seven
trees were built. None of them passed the tree stage's hold repair, so the
top has no routed database yet.

Trees
-----

=====  ============================================  ==========================================
tree   change                                        result
=====  ============================================  ==========================================
1      memories off the clock, joined to the         stopped: the register files have ``wclk``
       nearest register leaf afterwards              and ``rclk``, not ``clk``
2      the same, both pins                           the log showed memories joined to another
                                                     update unit's gated clock; stopped before
                                                     timing and changed to follow each pin's
                                                     own net
3      the stock builder's macro tree                the tiles and the nine clock gates on one
                                                     macro tree (17 sinks); registers at 690 ps
                                                     mean, gated registers at 870 to 1,016 ps;
                                                     hold -342 ps
4      clock gates moved to the register tree by     gated registers still 170 to 300 ps late
       counting levels
5      tiles and memories held back; one tree for    register mean 488 ps; tiles at +10 to
       the registers and the gates; tiles joined     +203 ps from their target (tiles 6 and 7
       by arrival within 100 um                      had no net early enough nearby)
6      tiles joined through BUFx12f repeaters        all eight tiles at 264 to 281 ps against a
       every 80 um, chosen by arrival plus 0.5       target of 270 ps; memories 180 ps late,
       ps/um, within 450 um                          hold -217 ps at their inputs
7      each memory on its own buffer beside its      hold repair stopped at the buffer limit
       pins, driven from its nearest leaf            (RSZ-0060) with -110.8 ps left
=====  ============================================  ==========================================

A repeated wire measured 1.05 ps/um with BUFx4 every 40 um, 0.70 with BUFx8
every 60 um and 0.48 to 0.51 with BUFx12f every 60 to 80 um, on the top's tree
at SS.

A memory's clock pins are 25 fF each. On a register leaf they raised the
leaf's slew to 182 ps and put the memory 180 ps after its registers. With a
buffer for each memory on the net above the leaves, six memories shared one
net, and every register below it came 200 ps late. Driven from the leaf, the
buffer puts the memory one buffer after the leaf's registers.

Hold at the seventh tree
------------------------

Before repair 3,009 endpoints missed hold:

=====  ==================================================================
count  endpoints
=====  ==================================================================
2,304  feeder registers, from ``bond_data`` and ``bond_valid``: about -31 ps
       each, since the inputs' minimum delay of 0 counts from the early,
       derated mean arrival
606    memory inputs (write data, addresses, enables)
99     registers of the update units, the configuration unit and the
       response FIFO, most of them on scan links
=====  ==================================================================

The worst are scan links into ``g_counter[6].u_update/written`` (-162 ps).
Their leaf (``clkbuf_leaf_378``) lies far from the point of the H-tree that
feeds it, and the builder's long-wire buffers put it at 685 ps against a
register mean of 488 ps. The tree spans the 893 um south band from one root,
and several leaves in the west end come 150 to 200 ps late in this way.

Setup
-----

After the seventh tree, setup misses by -164 ps on ``event_ready`` into tile
7 (49 endpoints, the farther tiles' ready inputs). The ready signals leave
the event arbiter at the west end and run up to 800 um east, while the tile's
budget leaves the top 0.39 ns from its register to the tile pin. This needs
a register stage on the ready path or a change of the transfer protocol,
which is an RTL change, so RTL freeze waits for it.

Next
----

- A clock spine along the band, with the register tree's branches and the
  tiles' repeaters hung from it by arrival, and the late leaves of the west
  end joined again by arrival, as the tiles are.
- Hold repair with the kit's HB delay cells, which the flow bars today
  (``*xp*`` in the barred cells), on the feeder inputs.
- The ready path of the event ports.

R7's last run left hold repair out (``TOP_HOLD_REPAIR=0``) to reach routing
for a first GDS. Its tree report gave -164.2 ps of setup (TNS -450.8 ps) and
-187.8 ps of hold at SS, -156.9 ps of hold at FF. Global routing had no
overflow, with 17.3% of the capacity used and 1,059,099 um of wire, and the
detailed route was started over the stage's setup gate by
``TOP_ROUTE_GATE_PS=-1000``. Its first iteration stood at 60% after 18
minutes on 8 threads, with 4,484 violations and 22 GB of memory, and it was
stopped there to leave time for the records of this pass. So the top has
no GDS and no whole sign-off run yet.

Scan
----

The chains of the seventh tree were flushed by ``scripts/scan_flush`` on its
database with the tile netlist of R6 (Verilator, 326 s to build, 2 s to
shift): chains 0 to 2 of 6,776 flops and chain 3 of 6,784 through the eight
tiles, chains 4 to 7 of 1,293 to 1,294 top flops on ``core_clk`` and chain 8
of 229 flops on ``mgmt_clk``, 32,514 flops in all. The four flops of the
reset synchronizers stay outside the chains. An earlier flush found
``scan_out[3:0]`` tied low, since the RTL did not connect tile 7's scan
outputs; it does now.
