Top register tree
=================

The rebuilt top of commit ff984fc failed signoff's clock-pin slew on 16 of 854 clock pins (139.5 ps at
TT against 60 ps) and the port-register balance in flat timing (``u_forward_spine.lane_target[12]_reg``
70.2 ps from the mean arrival at SS against 44.4 ps, 14 registers outside). All of them are the
``lane_target`` registers along the spine, on one leaf net of the register tree
(``clknet_4_15__leaf_clk_top_regs``): 16 sinks from x = 107.7 to 176.9 um, driven from x = 92.6 um.

Cause
-----

The tree builder's log for the register net reads::

   [INFO CTS-0011]  Clock net "clk_top_regs" for registers has 199 sinks.
   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 10 and with maximum cluster diameter of 30.0 um.
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
   [INFO CTS-0100]  Leaf buffers 0

The builder clusters sinks only on nets of more than 200 sinks (a constant of its H-tree builder), so
the flow's ``-sink_clustering_size 10 -sink_clustering_max_diameter 30`` had no effect on this net
and the H-tree's branches alone decide the leaves. The top's registers crowd the west strip
(x < 35 um) and thin out along the spine, and each branch of the H-tree may take only a share of a
region's sinks (``-clustering_unbalance_ratio``, 0.6 by default): sinks are pushed to branches
that are not the nearest, and the spine's sparse registers end up on leaves whose buffers sit
among the crowd.

Runs
----

Each run is the tree stage alone (``flow/cts.tcl``) on the placed top of commit ff984fc, with the
routed tile's views, four threads. The slew is the largest estimated one at a register clock pin
(placement parasitics, clock wires on M5, slow corner loaded); the span is the widest leaf net of the
register tree in x, or a leaf whose buffer stands away from its sinks.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree builder setting
     - Worst clock-pin slew (ps)
     - Widest register leaf
   * - e0
     - as built (0.6)
     - 100.0, ``lane_target[12]``
     - 16 sinks over 67.6 um, driven from 16 um west of them (87.1 um to the farthest)
   * - e1
     - fanout limit 8 during the tree
     - 60.5, ``lane_target[12]``
     - 6 sinks over 82.7 um, driven from x = 102 um
   * - e2
     - fanout limit 6 during the tree
     - 50.4, ``lane_target[12]``
     - 3 sinks over 57.8 um
   * - e3
     - branch share 1.0
     - 68.1, ``u_tag_delay.stage_tag[52]``
     - 61 sinks over 28.6 x 29.2 um in the west strip
   * - e6
     - branch share 0.9
     - 43.0, ``u_tag_delay.stage_tag[19]``
     - 23 sinks over 39.4 um
   * - e7
     - branch share 0.8
     - 42.1, ``u_tag_delay.stage_tag[19]``
     - none over 40 um
   * - e8
     - branch share 0.7
     - 120.3, ``u_fill_router.lane_hold``
     - 20 sinks from x = 63 to 80 um, driven from x = 138 um

A fanout limit deepens the H-tree but keeps the capacity rule, so the spine's registers still shared
leaves driven from x = 102 um. A share of 1.0 lets each branch take exactly its nearest sinks, and
the crowded west strip then put 61 registers on one leaf. The flow takes 0.8 (``cts_sink_args`` in the
top's settings): no register leaf spans more than 40 um, no register leaf's buffer is among the 15
clock nets that reach farthest from their driver (all trunk, branch and scan clock nets), and the worst
estimate is 42.1 ps. At 0.7 the capacity rule put a leaf's buffer 58 um from its 20 sinks. At this
share the tree stage's balance read the top's registers 20.4 ps before the tiles (offset -25 ps,
tolerance 12 ps) after one delay buffer. The share follows the placement: a new placement can
split the sinks differently, so the flat timing's port-register balance and signoff's clock-pin
slew stay the checks that judge it.

Balance on global-route parasitics
----------------------------------

The whole top built with the share of 0.8 (commit 8a40d1d, build of its own on the release run's tile)
read -105.0 ps of setup at SS after detailed routing, against -30.0 ps for the top of commit ff984fc at
the same stage, and its global-route report showed why: the forward hops into the tiles led it, with their
registers launching at 798.7 ps (``g_lane[1].fill_q[22]``) against 753.8 ps (``request[46]``) before,
while the tiles' pins took clk at 400.4 ps against 378.0 ps: about 20 ps more between the sides. The tree stage had struck the balance at -20.4 ps
on placement estimates; the same measure on global-route parasitics read +40.1 ps, so the two sides'
wires differ from their estimates by about 60 ps between them, and by a different amount for each tree.

The balance is therefore struck again in the global-route stage, before any repair
(``grt_after_route`` in the top's clock script, report ``7_tile_clock.txt``), with each pass's delay
buffers placed, legalized and routed incrementally before the sides are read again. On the top of
commit d29caae (offset -10 ps, tolerance 12 ps)::

   pass  0  top registers   747.9 ps  tiles   707.7 ps (pins 425.4 + view 282.3)  top - tiles   40.1 ps
   pass  1  top registers   749.6 ps  tiles   738.1 ps (pins 455.7 + view 282.3)  top - tiles   11.6 ps
   pass  2  top registers   770.2 ps  tiles   773.3 ps (pins 491.0 + view 282.3)  top - tiles   -3.1 ps

Eight delay buffers went in front of the four column buffers. After global route and its repairs the
stage read -47.5 ps of setup at SS (ff984fc: -77.6 ps), and after detailed routing -34.5 ps (-30.0 ps),
which the routed ECOs then took to +28.4 ps on the flow's constraints.

Two faults of the slew ECO came out on the way, because with the flow's constraints it split nets
that it had not split before: it looked the split net up by its old name, which ``insert_buffer`` can
change, and then the buffer by the name it had asked for, which ``insert_buffer`` can uniquify
(``eco_slew_buffer_010438``). Both stopped the stage; the buffer is now taken from ``insert_buffer``'s
answer.

The whole top
-------------

The top of commit b570d39, built on the release run's tile in a build folder of its own with four
threads, passed every ``signoff`` check at its level but the comparison with the recorded figures
(which had moved): setup +32.4 ps at SS, hold +21.3 ps (shift, FF), clock-pin slew 58.6 ps at TT
against 60 ps, IR 1.09%, 9,010 placed cells. The shift hold on ``scan_in`` of pair 1 and the
``lane_target`` clock-pin slew are met.

Flat timing with the tile's netlist, though, reads the top's port registers far apart at SS. The
groups below come from a copy of the flat timing script that prints every port register of the top
(func, SS), run on the same top one ECO earlier (commit 9284857, whose clock tree is the same), against
the placement estimates of the tree stage; the release run's flat timing gives the same spread
(559.1 to 691.0 ps):

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock branch
     - Estimated at the tree stage (ps)
     - Routed, flat timing (ps)
   * - ``u_forward_spine.request`` (86)
     - ``request_clk``
     - 569.4 to 574.8
     - 559.2 to 567.1
   * - ``u_forward_spine.g_lane[1].fill_q`` (61)
     - ``g_lane[1].lane_clk``
     - 568.8 to 575.3
     - 573.6 to 580.8
   * - ``u_forward_spine.g_lane[0].fill_q`` (61)
     - ``g_lane[0].lane_clk``
     - 582.7 to 588.3
     - 603.0 to 608.5
   * - ``u_forward_spine.lane_target`` (16)
     - ungated
     - 565.2 to 572.7
     - 604.4 to 613.9
   * - ``u_return_spine.return_hits`` (96)
     - ``hits_clk``
     - 575.6 to 590.3
     - 652.9 to 691.1

The tiles' registers at their pins read 605.8 to 661.2 ps (their columns 28 ps apart), and the mean
over both levels is 627.0 ps, so 170 registers lie outside the 44.4 ps window at SS (46 at FF, 31 at
TT). Each clock gate's branch is a tree of its own below the gate, and each moved by its own amount
once routed: the return hits, whose 96 registers run 190 um along the spine, by about +80 ps, the
requests by -10 ps. The balance struck on global-route parasitics sets only the mean of the top's
port registers against the tiles, not the branches against each other. That is the open cause; the
fix in view is to strike the balance for each clock gate's branch on global-route parasitics, with
delay buffers ahead of the early gates.

Does global route see the branches apart?
-----------------------------------------

To know whether the branches can be balanced in the global-route stage, the release run's top after
its tree stage (``6_cts.odb``, before the second balance) was routed globally in a session of its own
and the same register groups read on both parasitics (slow corner, functional mode):

.. list-table::
   :header-rows: 1

   * - Registers
     - Placement estimates, mean (ps)
     - Global-route parasitics, mean (ps)
     - Routed, flat timing (ps)
   * - ``request``
     - 572.9
     - 673.7
     - 559.2 to 567.1
   * - ``g_lane[1].fill_q``
     - 572.0
     - 675.5
     - 573.6 to 580.8
   * - ``g_lane[0].fill_q``
     - 586.4
     - 692.3
     - 603.0 to 608.5
   * - ``lane_target``
     - 569.9
     - 696.2
     - 604.4 to 613.9
   * - ``return_hits``
     - 584.3
     - 766.9
     - 652.9 to 691.1

Global route reads every branch about 100 ps later than the routed extraction does, but it orders
them as the routed top does and spreads them almost as far: the return hits 93 ps after the requests
(103 ps routed), where the placement estimates put them 11 ps apart. A balance of each clock gate's
branch on global-route parasitics, with delay buffers ahead of the early gates, therefore has the
information that it needs. It has not been written or run.
