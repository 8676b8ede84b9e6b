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
