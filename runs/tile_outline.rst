Tile outline at RTL freeze
==========================

The plan fixes the tile's outline from the first routed tile at 58% utilization, counted as cell and tap
area over the core area. The first routed tile (90 x 62.1 um, commit 064d895) missed it, and the layout
check on its final database said so::

   FAIL utilization: 60.9% of 5263 um2 free core (3205 um2 of cells and taps), at most 58%

A core of 3,205 / 0.58 = 5,526 um2 meets the target at the same cell area. The width stays at 90 um so
that the column pitch of 100 um keeps its 10 um channels, so only the height could grow.

First attempt, 66.69 um (commit 5311437). The tallest tile whose two rows and the 12 um spine fit the
150 um die. It routed at 55.6% (3,150 um2 on 5,666 um2) with +4.8 ps of setup and +5.7 ps of hold in the
flow's ECO report. The top's placement then failed::

   [ERROR DPL-0036] Detailed placement failed.

on 44 buffers of the tiles' scan ports (``input2368``, ``output2478`` and so on). Those ports face the
die's north and south edges, and with the top's 2.16 um core margin and the tiles' 1.08 um halo no row was
left between a tile and the die edge.

Second attempt, 65.61 um (commit 59d7db1), with the top's core margin cut to 1.08 um so that four rows
stay free between each tile row and the die edge. The top's power grid then failed::

   [WARNING PDN-0178] Remaining channel (46.5080, 147.2220) - (446.6520, 148.7790) on M7 for nets: VSS
   [WARNING PDN-0178] Remaining channel (47.2120, 1.0710) - (447.3560, 2.8980) on M7 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

pdngen could not join the rails of those 1.6 to 1.9 um strips to M7. Placing an M6 pair in the middle of
each strip did not help, nor did a 64.53 um tile with either core margin (strips of 1.8 and 2.9 um). The
62.1 um tile, whose strips are 4.2 um, had passed.

Third attempt, 94 x 62.37 um. The tile grew in width instead. With the west strip cut from 55 to 51 um
and the channels between columns from 10 to 6 um, the die stays 450 um wide. A first try with a 53 um west
strip left a 1.3 um strip east of the last column, where the grid failed the same way on M6
(``Remaining channel (446.5440, 57.9000) - (447.8220, 144.5880) on M6``); at 51 um that strip is 2.3 um,
as wide as before. The top then passed its power grid, placement, global route (at most 397 nets on
741 spine tracks) and every floorplan check on the placed tile's abstract::

   PASS channel_width: columns 6.008 um, spine 11.880 um, widest 11.880, at most 12
   PASS keep_outs: 10146 cells, 0 inside a tile or its 1.08 um halo

The wider tile itself did not close. Its longer wires took more repair, and global route ended with
more cells than the narrow tile's final database::

   cells                        25937
   cell_area_um2                3217.0
   utilization_pct              58.6
   setup_wns_slow_ps            -38.3

Its detailed route came down from 26,506 violations to one M2 short by the 30th iteration and kept that
short through the 43rd, by then at 3.5 minutes an iteration, so the run was stopped (7_grt took 2,789 s
and 8_drt over 50 minutes, on a machine shared with other runs). At 3,217 um2 of cells alone the wider
tile would sit at 58.2% of its core, over the target even before its taps.

Result. Three outlines (taller at 66.69 um, taller at 65.61 and 64.53 um with a narrower top margin, and
wider at 94 um) failed, each for its own cause, within the 450 x 150 um die and the 100 um column pitch.
The release keeps the 90 x 62.1 um tile whose sign-off passed, and the utilization target stays open at
60.9% (signoff/pending, key utilization). A next attempt needs a smaller cell area (the tile's repair and
hold buffers), or a larger die, which the bump pitch steps to 500 x 150 um.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um2)
     - Routed cells and taps (um2)
     - Utilization
     - Result
   * - 90 x 62.1 um
     - 5,263
     - 3,205
     - 60.9%
     - misses 58%
   * - 90 x 66.69 um
     - 5,666
     - 3,150
     - 55.6%
     - top placement fails
   * - 90 x 65.61 um
     - 5,573
     - 3,129 of cells at global route
     -
     - top power grid fails
   * - 90 x 64.53 um
     - 5,479
     - not routed
     -
     - top power grid fails
   * - 94 x 62.37 um
     - 5,530
     - 3,217 of cells at global route
     - 58.2% before taps
     - detailed route stopped with one short
