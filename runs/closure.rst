Closure at RTL freeze
=====================

These runs took the design from the first full pass (tile 90 x 62.1 um, top 450 x 150 um) to the
floorplan of the release: every pin on its edge, the tile at 58% or less, a top tree balanced without
a step that moves registers, and flat timing that judges port paths. The runs were made in build
folders of their own at 8 threads a stage. Figures are from the flow's own reports unless a line says
signoff. The release run that followed is recorded in Release run of commit 5841c60.

Tile outline and pins
---------------------

The tile grew to 65.61 um (243 rows) at the same 90 um width, and every pin moved to the spine edge,
with each chain's scan pair in the order where the edge passes over its stripe. The chains are walked
from their pins down one half of the stripe and back up the other. The placed tile (commit e29ec33)
passed the layout check with the new sides and order::

   PASS utilization: 51.8% of 5571 um2 free core (2886 um2 of cells and taps), at most 58%
   PASS tile_pin_sides: 211 pins, all on the north (spine) edge
   PASS tile_pin_order: 187 pins in the spine order, 12 scan pairs in chain order
   PASS scan_chains: 12 chains of this level, 274 to 275 flops over the design, spread 0.4%

and its case with one scan pin moved south and one hit pin out of order failed as it must::

   FAIL tile_pin_sides: 1 of 211 off their edge: {scan_in[3] on south}
   FAIL tile_pin_order: hit_cores[1] where hit_cores[0] belongs

Routed, the tile came out of its ECO stages at +16.9 ps of setup and +0.9 ps of hold at FF, against
+2.1 ps in the first pass. A hold repair to 8 ps was added to the routed-block ECO (seven hold buffers on
12 endpoints) and gave +5.1 ps. The tile's whole signoff run then gave::

   SIGNOFF PASS tif_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with 57.0% utilization (3,174 um2 of cells and taps in 5,571 um2) and a die of 5,904.9 um2.

Top floorplan and global route
------------------------------

The top became 416.16 x 150 um (62,424 um2) with a 24 um west strip, all 562 ports on the west edge at
0.24 um on M4, and a core that spans the tile rows only. The column channels lost their rows. The power
grid then passed with the taller tile, where the 65.61 um tile had failed before with ``PDN-0179`` in
strips of 1.6 to 1.9 um. Global route of the placed top on the placed tile's view found no overflow,
and the spine carried fewer nets than before, although the scan chains now run along it:

.. list-table::
   :header-rows: 1

   * - Run
     - Nets across the spine's cuts (741 tracks on M2, M4 and M6)
   * - first pass (run record Top placement and global route)
     - 234 at x = 53 um (spine registers), 349 to 375 at column 0, 154 at column 3
   * - 94 um tile at RTL freeze (run record Tile outline at RTL freeze)
     - at most 397
   * - pins on their edges, placed tile's view
     - 277 at x = 22 um, 383 at 69 um, 317 at 169 um, 341 at 269 um, 192 at 369 um

After the clock tree, scan hold buffers and repair, the same top overflowed::

   Total          2538851        452878           17.84%             8 /  4 / 911
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 911 overflows, 900 were within x = 20 to 40 um and y = 60 to 95 um, where the west strip meets
the spine and every bus turns east, and the tiles closed every layer from M1 to M6. The tile's M6 holds
only its grid, whose straps are its supply pins, so its view now leaves M6 open between them. The
router's capacity grew from 2,538,851 to 3,543,186, and global route found no overflow in every later
run.

Repair after global route then places repeaters on wires that pass over the tiles, where no row lies
within the default 27 um of legalization::

   [INFO DPL-0034] Detailed placement failed on the following 14 instances:
   [ERROR DPL-0036] Detailed placement failed.

With 40 um along y, two were left, on wires in the edge strips. The top now allows 100 um along x and
75 um along y.

Top clock tree
--------------

The builder's tree over the tiles' clk pins spread them over 254 to 306 ps at SS (tiles 2 and 3 the
latest, 6 and 7 the earliest), because its branch points fell on the tiles and moved into the spine.
The tiles now get a tree of their own along the spine, built by ``flow/tif_top/tile_clock.tcl``: a trunk
to the spine's middle and an H-tree of 100 um and 50 um branches. Its eight pins arrive within 0.2 ps of
each other (310.0 to 310.2 ps at SS on the placed tile's view).

The first version fed the registers' tree from the clock port and delayed it with buffers until the
registers met the tiles' pins plus the view's insertion delay (282.3 ps at SS). Its balancing loop
read no change from the first buffers, because ``test_mode`` is free in the flow's SDC and scan_clk0's
arrival through the clock mux was the latest until the clk side passed it. It is now measured with
``test_mode`` at 0. Thirteen buffers then balanced the sides, but global route with the routed tile's
views read::

   final | 0 | 2050 | 202 | 19 | 62 | +0.2% | -41.585 | -216.3 | -285.5 | 124 | u_tile_6/fill_data[0]

after setup repair, with 517 endpoints short of the hold margin. The registers and the tiles shared no
clock path, so the 5% derates fell on about 600 ps of clock on each side. The run was stopped. The
registers' tree is now fed from the west branch of the tiles' tree, beside the west column, so both
sides share the trunk and most of the H-tree. The sides then differ by 39 ps before any delay buffer,
one buffer brings the top's side to 13.1 ps before the tiles', and the placed top reads +49.6 ps of
setup against +9.9 ps.

Constraints
-----------

The flow's SDC counted scan_in's functional budget from the clock pin, which asked hold repair for the
whole clock latency in delay cells on every scan_in. It counts from the mean arrival now, as the
functional mode does. With a single-cycle setup check, the shift hold buffers ahead of a tile 400 um
along the spine then failed the functional check::

   Startpoint: scan_in[73] (input port clocked by clk)
   Endpoint: u_tile_6 (rising edge-triggered flip-flop clocked by clk)
                               -209.6   slack (VIOLATED)

The flow's SDC now has the functional mode's two-cycle setup check on scan_in, whose bench assertion is
the noise on scan_in outside shift.

CI's early run of the top failed on the functional budget of scan_out, which was first set to no
external delay::

   fail output_delay/func: scan_out[0], scan_out[10], scan_out[12] and 85 more: [0, 0] ns as written at SS (max above 0)

It is 100 ps now, as for scan_in.

Flat timing now judges port paths. On the first-pass netlists it failed at shift FF::

   FAIL port_paths shift FF: ... hold WNS -10.3 ps at ring_out_frame (1 of 557 paths violated, 552 of 558 ports)

The top's sign-off counts scan_clk0's budgets from the top's own registers, which take the clock about
80 ps before the tiles of pair 0 (75.5, 60.6 and 52.5 ps at SS, TT and FF), and the flat session from
the mean over both. The top's flow repairs the hold of its shift outputs and own scan_out against 85 ps
more. The result is in the release run that followed (run record Release run of commit 5841c60).

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - routed tile utilization
     - 60.9%
     - 57.0%
   * - tile hold at FF (signoff)
     - +0.9 ps (ECO without hold repair)
     - +5.1 ps
   * - top die
     - 67,500 um2
     - 62,424 um2
   * - top global route overflow (after the tree)
     - 911
     - 0
   * - spread of the tiles' clk pins at SS
     - 52 ps
     - 0.2 ps
   * - placed top setup at SS
     - +9.9 ps (registers fed at the port)
     - +49.6 ps (registers fed from the tiles' tree)
