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

The whole top built with the share of 0.8 (commit 8a40d1d, build of its own on the tile of the release
run of commit 5841c60) read -105.0 ps of setup at SS after detailed routing, against -30.0 ps for the top
of commit ff984fc at the same stage, and its global-route report showed why: the forward hops into the
tiles led it, with their registers launching at 798.7 ps (``g_lane[1].fill_q[22]``) against 753.8 ps
(``request[46]``) before, while the tiles' pins took clk at 400.4 ps against 378.0 ps: about 20 ps more
between the sides. The tree stage had struck the balance at -20.4 ps on placement estimates; the same
measure on global-route parasitics read +40.1 ps, so the two sides' wires differ from their estimates by
about 60 ps between them, and by a different amount for each tree.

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

The top of commit b570d39, built on the tile of the release run of commit 5841c60 in a build folder of
its own with four threads, passed every ``signoff`` check at its level but the comparison with the
recorded figures (which had moved): setup +32.4 ps at SS, hold +21.3 ps (shift, FF), clock-pin slew 58.6
ps at TT against 60 ps, IR 1.09%, 9,010 placed cells. The shift hold on ``scan_in`` of pair 1 and the
``lane_target`` clock-pin slew are met.

Flat timing with the tile's netlist, though, reads the top's port registers far apart at SS. The
groups below come from a copy of the flat timing script that prints every port register of the top
(func, SS), run on the same top one ECO earlier (commit 9284857, whose clock tree is the same), against
the placement estimates of the tree stage. The flat timing of the release run of commit b570d39 gives
the same spread (559.1 to 691.0 ps):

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

To know whether the branches can be balanced in the global-route stage, the top of the release run of
commit b570d39 after its tree stage (``6_cts.odb``, before the second balance) was routed globally in a
session of its own and the same register groups read on both parasitics (slow corner, functional mode):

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

Balance of the routed top
-------------------------

The branches cannot be balanced before routing with any precision, so the balance is struck again in
the routed ECO (``flow/eco_slew.tcl``, through ``eco_clock_balance`` in ``flow/tif_top/tile_clock.tcl``)
on the extracted wires. For each of clk and ring_clk the script reads, in functional mode, the latest
arrival of the top's flip-flops and gives every sink a floor below it: 62 ps for the top's registers on
the tile pins' paths, 80 ps for the top's other registers, and 18 ps for each tile pin with the view's
latest insertion added (the derivation is beside the settings in ``flow/tif_top/settings.tcl``). It
walks every sink's clock path up to the port, takes each cell input's shortfall as the least of the
sinks below it, and puts whole BUFx4 delay buffers (20 ps each at SS) on the highest inputs that are
short, the rest being made up lower down. The changed nets are routed again with the slew and hold
repairs of the same stage.

The run here is that ECO on the release run's routed top (``9_final``/``10_eco`` of commit b570d39),
followed by ``signoff`` and flat timing on its result. It put 51 buffers on 50 inputs of clk (two
ahead of ``delaybuf_2_clk``, which feeds the request gate, one each ahead of column 1 and of the branch
of columns 2 and 3, the rest ahead of leaf buffers of the collector, the fill router, the intake and
the fill lanes, and 23 ahead of single registers) and 8 on 5 inputs of ring_clk (four ahead of the
branch to tiles 4 to 7, one ahead of each of tiles 0 to 3). The hold repair then added 47 hold buffers.
The stage ran in about 7.5 minutes, and a second run of it gave the same netlist and DEF.

.. list-table::
   :header-rows: 1

   * - Flat timing, functional mode
     - Release run (b570d39)
     - Routed balance
   * - clk port registers outside 44.4 ps, SS / TT / FF
     - 170 / 31 / 46
     - 0 / 0 / 0
   * - worst distance from the mean, SS / TT / FF (ps)
     - -67.7 / +66.8 / +69.4
     - -40.0 / +34.6 / +42.0
   * - top's port registers at SS (ps)
     - 559.1 to 691.0
     - 592.1 to 655.6
   * - tiles' port registers at SS (ps)
     - 605.7 to 661.1
     - 604.2 to 657.6
   * - port paths, setup at SS
     - -6.6 ps, 12 paths (``inv_data[60]``)
     - -34.2 ps, 4 paths (``fill_valid[1]``)
   * - port paths, hold at FF / TT
     - -19.3 ps, 9 paths / -1.9 ps (``ring_in_data[6]``)
     - +41.7 / +66.1 ps
   * - between registers, hold at FF
     - +5.1 ps
     - +5.1 ps
   * - ``signoff`` on the top: setup, hold (ps)
     - +32.4, +21.3
     - +20.8, +12.5 (SIGNOFF PASS, 30 checks)
   * - top's placed cells, cell area
     - 9,010, 1,166.6 um2
     - 9,103, 1,176.1 um2

On ring_clk the tiles' registers take the clock 32 ps later on average (444.1 against 412.5 ps at SS) and
the top's 21 ring registers 62 ps earlier (400.8 against 462.4 ps), so the ring input register now takes
ring_clk before the flat budgets' reference and its hold passes. The top's ring registers moved the wrong
way because their branch was routed again, and the spread that is left on clk has the same cause, at a
smaller scale: a net that loses a load to a delay buffer is routed again, and its new wire differs from
the old one. The centre net of the tiles' H-tree was routed again when its load to columns 2 and 3 took a
buffer, and column 0 now takes clk 26 ps before column 1 where the extracted wires before the ECO put it
14 ps after (tiles 0 and 1 at 604.6 to 632.0 ps, tiles 2 and 3 at 630.1 to 657.6 ps). The fill router's
``lane_valid`` registers moved 30 ps earlier for the same reason (627 ps in the ECO's own reading
afterwards, 657 ps before), which is why the fill port's control paths miss in flat timing:

::

   Startpoint: fill_valid[1] (input port clocked by clk)
   Endpoint: u_fill_router.lane_valid[1]_reg
                    691.77  691.77   clock network delay (propagated)
                    355.00 1046.77 v input external delay
      0.80   28.89   91.81 1435.29 v hold9773/Y (HB4xp67_ASAP7_75t_L)
                    555.03 1443.92   clock network delay (propagated)
                            -34.17   slack (VIOLATED)

The flat budgets count from a tile register at 691.8 ps (late) while the capturing register takes clk
at 555.0 ps (early), and the path carries a 92 ps hold buffer of the global-route stage's hold repair.
The four paths that miss (``lane_valid[1]`` -34.2, ``lane_valid[0]`` -28.7, ``port_ready`` -11.0,
``lane_hold`` -5.6 ps) all end on the fill port's control registers.

A variant that also held the registers of the invalidation and fill ports within 50 ps of the latest,
and read the balance a second time after the first routing, was run on the same database. Its later
input registers put hold buffers on the fill port's data paths in the top's own constraints, and the
detailed router then stopped on one of their pins::

   [ERROR DRT-1231] Pin u_fill_router.g_lane\[0\].lane_fill\[26\]_reg/D does not have access point

A first try of the single pass stopped the same way on ``u_tile_3/req_data[13]``, when a delay buffer
for a tile's ring_clk pin was placed at the pin; such buffers now go beside the pin's driver. The
variant was dropped, and the fill port's control paths stayed open in ``signoff/pending`` until the
routed ECO's port path session closed them (run record Port paths of the routed top).
