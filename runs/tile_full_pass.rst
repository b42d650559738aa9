Tile first full pass
====================

R6 took the tile from synthesis to GDS on the flow of commit 9f7d8b8, with
the RTL of 19438b9, and ran the whole sign-off on it. Placement reproduced R4
(+89.6 ps at SS). Global route and detailed route ran on 4 and 8 threads.

Detailed routing
----------------

R5 left 714 violations after 73 minutes, with 95% of the global-route
demand on M2 to M4 (M5 9%, M6 2%). For R6 the global router's adjustment is
0.55 on M2, 0.45 on M3, 0.25 on M4 and 0.10 on M5 and M6, set only for
global routing so that the placer keeps the stock 0.25. The demand moved up
and the global route still had no overflow:

=====  ============  ============
layer  R5 usage (%)  R6 usage (%)
=====  ============  ============
M2     50.3          60.6
M3     44.8          55.8
M4     28.3          40.1
M5      8.6          20.4
M6      2.2          10.5
=====  ============  ============

The capacity of M2 and M3 fell more than their demand, so their usage rose,
while 29,000 units of their demand moved to M4 to M6. The detailed router then converged:

==========  ===========  ==========
iteration   violations   elapsed
==========  ===========  ==========
0           5,153        13 min 55
1           985          18 min 59
2           697          14 min 16
3           38           10 min 10
4, 5        2            11 min 21
6           0            12 min 13
==========  ===========  ==========

In all 81 minutes on 8 threads, with 96,026 um of wire and 171,362 vias.

Figures
-------

================================  ==========================================
after the clock tree (estimated)   SS +29.4 / hold +9.8 ps, FF hold +10.0 ps,
                                   255 hold buffers, chains 847, 847, 847, 848
after global route (estimated)     SS +29.4, FF hold +10.0 ps, 0 overflow,
                                   69.0% utilization
routed, extracted (flow report)    SS +30.6 / +8.2 ps, FF +216.9 / +7.0 ps
sign-off, func, setup              SS +27.2, TT +150.4, FF +213.9 ps
sign-off, func, hold               SS +11.2, TT +14.4, FF +7.0 ps
clock                              insertion 223 ps SS, 162 TT, 128 FF;
                                   skew 15.3 ps, port skew 6.1 ps, slew 20.8 ps
power (TT, workload activity)      5.09 mW, clock 1.37 mW, leakage 0.03 mW
static IR drop                     0.21% (1.5 mV), limit 0.5%
cells                              16,671 placed, 13,814 logic, 3,389 flops,
                                   4.3% SLVT
================================  ==========================================

Project checks on the routed tile: the scan flush shifted through all four
chains (847, 847, 847, 848 flops) of the final netlist, the stage balance
passed (T2 18.4, T3 14.4, T4 4.8, T5 7.2 ps short of the worst path), and the
SLVT share is 4.3%. The sink-pin check failed: the 32 bits of the event
stage's syndrome register reach 25 sink pins against the limit of 24, because
each drives the 24 queue entries and, since the chains were stitched, the
scan input of the next flop in its chain.

Sign-off
--------

``signoff run signoff/rs_tile.toml`` ran whole: 26 checks passed, 7 had
nothing to judge, and ``record`` failed because ``runs/signoff.csv`` had no
row yet. DRC found no violation beyond the stock block's markers, LVS traced
the GDS to the cells' pins (the kit has no LVS deck), and the mutants check
left the one survivor that ``scripts/prove_mutant_key_equation`` proves
equivalent.

Fix and second pass
-------------------

The event queue now keeps two copies of the syndrome register, one for each
half of the entries (commit abd297c). The tile benches, coverage and mutants
pass on it. R8 took that RTL through the same flow, in a checkout of its own
so that R6's results stayed in place for the top.

Detailed routing converged as in R6: 5,336, 770, 624, 36, 11, 11 and 0
violations over seven iterations, 89 minutes on 8 threads, with 96,488 um of
wire and 173,074 vias. The global route had no overflow (M2 59.9%, M3 56.3%,
M4 39.7%, M5 19.7%, M6 11.0%).

========================  ====================  ====================
figure                    R6 (19438b9 RTL)      R8 (abd297c)
========================  ====================  ====================
registers                 3,389                 3,421
placed cells              16,671                16,913
core                      90.02 x 44.82 um      90.34 x 45.09 um
utilization               69.0%                 69.0%
setup, func, SS / TT / FF +27.2 / +150.4 /      +33.8 / +150.4 /
                          +213.9 ps             +200.4 ps
hold, func, SS / TT / FF  +11.2 / +14.4 /       +9.7 / +12.0 /
                          +7.0 ps               +7.8 ps
clock insertion SS/TT/FF  223 / 162 / 128 ps    225 / 164 / 129 ps
clock skew                15.3 ps               51.6 ps
port skew                 6.1 ps                6.7 ps
clock slew                20.8 ps               23.2 ps
power (TT, workload)      5.09 mW               5.19 mW
static IR drop            0.21%                 0.23% (1.6 mV)
SLVT share                4.3%                  3.6%
stage balance (behind)    18.4 / 14.4 / 4.8 /   39.4 / 17.9 / 10.5 /
T2 / T3 / T4 / T5         7.2 ps                10.3 ps
most sink pins            25 (fails)            21
scan flush                4 chains, 3,389       4 chains, 3,421
sign-off                  FAIL (record only)    PASS
========================  ====================  ====================

R8's whole run, ``signoff run signoff/rs_tile.toml --record``, ended in
SIGNOFF PASS with 25 checks passed. The lock check had nothing to compare in
R8's own checkout and was run in the main one, and ``runs/signoff.csv`` was
written by that run. DRC has no violation beyond the stock block's markers.

The core grew by 0.3 um in each direction with the 32 new registers, since
the floorplan sizes it at 62% of the synthesized area. The top was built
with R6's views and must be placed again with R8's.

Worst paths
-----------

From the R8 sign-off reports, times in ns. The worst setup path is the
reset input, at the end of its 0.52 ns budget, to the enable of the output
stage's clock gate, at SS in func mode:

::

  Startpoint: reset_n (input port clocked by core_clk)
  Endpoint: u_correct/u_output_gate/u_icg
                                0.5200    0.7616 ^ input external delay
       1    0.6049    0.0133    0.0014    0.7629 ^ reset_n (in)
      15   17.4714    0.1132    0.0629    0.8258 ^ input296/Y (BUFx2_ASAP7_75t_L)
      44   34.1446    0.0988    0.0715    0.8973 ^ place2888/Y (BUFx5_ASAP7_75t_L)
       1    5.0679    0.0402    0.0831    0.9804 ^ u_correct/_2116_/Y (AND2x2_ASAP7_75t_L)
                      0.0406    0.0022    0.9826 ^ u_correct/u_output_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)
                                          0.9826   data arrival time
                               -0.0494    1.0163   library setup time
                                         -0.9826   data arrival time
                                          0.0338   slack (MET)

The worst hold path is a scan link at FF in func mode:

::

  Startpoint: u_event_queue/syndrome_q[19]$_DFF_P_
  Endpoint: u_event_queue/g_entry[14].entry_q[55]$_DFF_P_
                      0.0099    0.0007    0.1220 ^ u_event_queue/syndrome_q[19]$_DFF_P_/CLK (SDFHx1_ASAP7_7
       2    3.5627    0.0258    0.0352    0.1572 v u_event_queue/syndrome_q[19]$_DFF_P_/QN (SDFHx1_ASAP7_75
                      0.0259    0.0010    0.1581 v u_event_queue/g_entry[14].entry_q[55]$_DFF_P_/SI (SDFHx1
                                0.0054    0.1503   library hold time
                                          0.0078   slack (MET)
