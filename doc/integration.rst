Integration notes
=================

Inverurie-TIF is handed to the chip as two hardened levels. The top ``tif_top`` is a block of
416.16 x 150 um that holds eight instances of the tile (``u_tile_0`` to ``u_tile_7``) with the intake,
the fill router, the spine, the collector and the reset synchronizers. The tile ``tif_tile`` is a
logic-only block of 90 x 65.61 um and is delivered as a hardened block of its own. The chip places
``tif_top`` as one block, connects every port at its west edge and feeds it from the bump grid through
the top's M9 straps. The behaviour at the ports is given in the
:ref:`Interface specification <interface-conventions>`, and the structure behind it in the Design
specification.

Floorplan
---------

Top outline
~~~~~~~~~~~

The die is 416.16 x 150 um (62,424 um2). The tiles sit in two rows of four with their pin edges facing
the spine between the rows, and column n holds tiles 2n and 2n + 1.

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Column
     - x (um)
     - South row, R0 (y 3.45 to 69.06 um)
     - North row, MX (y 80.94 to 146.55 um)
   * - 0
     - 23.976 to 113.976
     - ``u_tile_0``
     - ``u_tile_1``
   * - 1
     - 123.984 to 213.984
     - ``u_tile_2``
     - ``u_tile_3``
   * - 2
     - 223.992 to 313.992
     - ``u_tile_4``
     - ``u_tile_5``
   * - 3
     - 324.000 to 414.000
     - ``u_tile_6``
     - ``u_tile_7``

MX flips the tile in y only, so both rows keep the tile's pin order from west to east along the spine.
The column pitch is 100.008 um, the multiple of 0.108 um (the least common multiple of the site width and
the M3 pitch) nearest to 100 um, so that the tiles' pins stay on the top's tracks in both orientations.
Each tile has a 1.08 um placement halo.

The core (x 2.16 to 413.964 um, y 3.51 to 146.34 um) spans the tile rows only. The west strip (x below
23.976 um) holds the intake, the fill router, the collector, the reset synchronizers and the
buffers of every top port. The spine (y 69.06 to 80.94 um, 44 rows) is centred on the bump row at
y = 75 um and holds the spine registers at its west end, the repeaters, the lane selects, the tiles' clk
tree and the hold buffers of the scan chains. The 10.008 um channels between the columns carry wires
only. No row, rail or cell of the top lies in the channels, in the 3.45 um strips between the tiles and
the north and south die edges, or in the 2.16 um strip east of the last column.

Tile outline
~~~~~~~~~~~~

The tile is 90 x 65.61 um (5,905 um2) with a core of 87.80 x 63.45 um, and its spine edge is the north
edge in its own frame. Its signals are routed on M2 to M5. M6 holds only its grid, whose straps are its
supply pins, and its LEF leaves M6 open between those straps, so that the top's horizontal wires may
pass over the tile.

Pins
----

Top west edge
~~~~~~~~~~~~~

Every top port is on the west edge (x = 0) on M4, one pin every 0.24 um (five M4 tracks), 0.2 um long,
with 1.0 um from the last pin of a group to the first of the next. The 562 pins run from south to north
in the groups below, which is the order that the fabric must match. Within a group the ports follow the
order of the table, and the bits of each bus run from bit 0 in the south. The y ranges are those that
the floorplan places, and the hand-off's ``tif_top_pins.txt`` gives the centre of every pin.

.. list-table::
   :header-rows: 1
   :widths: 8 56 10 26

   * - Group
     - Ports, south to north
     - Pins
     - y (um)
   * - 1
     - ``scan_in[98:0]``
     - 99
     - 4.668 to 28.188
   * - 2
     - ``target_valid``, ``target_tag[9:0]``, ``target_cores[95:0]``
     - 107
     - 29.196 to 54.636
   * - 3
     - ``inv_valid``, ``inv_ready``, ``inv_data[95:0]``
     - 98
     - 55.644 to 78.924
   * - 4
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``test_mode``, ``scan_en``, ``scan_clk0`` to
       ``scan_clk3``
     - 10
     - 79.932 to 82.092
   * - 5
     - ``fill_valid[1:0]``, ``fill_ready``, ``fill_data[127:0]``
     - 131
     - 83.100 to 114.300
   * - 6
     - ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``, ``ring_out_frame``
     - 18
     - 115.260 to 119.340
   * - 7
     - ``scan_out[98:0]``
     - 99
     - 120.348 to 143.868

The request and fill groups flank the clocks and controls near the spine's centre line, where the intake
and the router feed the spine registers. The scan ports take the two ends of the edge, and their nets run
along the spine to the tiles' spine edges.

Tile spine edge
~~~~~~~~~~~~~~~

Every tile pin is on the north (spine) edge on M3, 0.2 um long, at a pitch of 0.36 um (ten M3 tracks) or
more. The groups below run from west to east in the tile's own frame, and the bits of each bus run from
bit 0 in the west. Each chain is a vertical stripe of the tile, 7.5 um wide. The ``scan_in`` and
``scan_out`` pair of chain c sits among the other pins where the order passes over its stripe, from
x = 3.57 + 7.5 c um or up to about 4 um east of it where the pins before it push it along. The hand-off's
``tif_tile_pins.txt`` gives the centre of every pin.

.. list-table::
   :header-rows: 1
   :widths: 14 74 12

   * - Group
     - Ports, west to east
     - Pins
   * - 1
     - ``hit_cores[11:0]``, ``ready``
     - 13
   * - 2
     - ``req_valid``, ``req_data[85:0]``
     - 87
   * - 3
     - ``clk``, ``rst``, ``scan_clk``, ``test_mode``, ``scan_en``
     - 5
   * - 4
     - ``fill_valid``, ``fill_data[60:0]``
     - 62
   * - 5
     - ``ring_clk``, ``ring_rst``, ``ring_in_frame``, ``ring_in_data[7:0]``, ``ring_out_frame``,
       ``ring_out_data[7:0]``
     - 20
   * - among them
     - ``scan_in[c]`` and ``scan_out[c]`` of chains 0 to 11
     - 24

Supply
------

Bumps
~~~~~

Supply enters from bumps on a 50 um grid at (25 + 50 i, 25 + 50 j) um in the top's frame, with VDD where
i + j is even and VSS where it is odd. The die holds 8 x 3 bumps (x = 25 to 375 um, y = 25, 75 and
125 um), 12 of each net, and the chip must place the top so that its bumps land on these points with
these nets. The spine's centre line is on a bump row and the column pitch is twice the bump pitch, so
every tile sees bumps about 1.0 um and 51.0 um from its west edge and 44.06 um from its spine edge, with
the same nets at the same positions. The die ends 41.16 um east of the last bump column, so the east ends
of tiles 6 and 7 have bumps on one side only.

Grid
~~~~

The top's M8 and M9 straps are 1.6 um wide and run in VDD and VSS pairs every 10 um, with a pair centred
on every bump row (M8) and every bump column (M9). A 16 um pad therefore covers two straps of each net
wherever it lands, and the top's LEF gives every M9 strap as a supply pin. M7 straps over the whole core,
the tiles included, join the top's M5 and M6 straps and the tiles' M6 pins to M8. For IR analysis each
bump is modelled as four feed points on each M9 strap of its net under its pad, 96 for each net
(``signoff/tif_top_bumps.toml``, generated by ``flow/tif_top/bumps.tcl`` from the top's grid and compared
with it by ``make signoff``).

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 14 50

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - tile
     - M1, M2
     - 0.018
     - 0.54
     - followpins
   * - tile
     - M5
     - 0.12
     - 5.4
     - VDD and VSS pairs
   * - tile
     - M6
     - 0.288
     - 5.4
     - VDD and VSS pairs, the tile's supply pins
   * - top
     - M1, M2
     - 0.018
     - 0.54
     - followpins in the west strip and the spine
   * - top
     - M5
     - 0.12
     - 5.4
     - VDD and VSS pairs in the west strip and the spine
   * - top
     - M6
     - 0.288
     - 5.4
     - VDD and VSS pairs in the west strip and the spine
   * - top
     - M7
     - 0.544
     - 10.8
     - VDD and VSS pairs over the whole core and the tiles
   * - top
     - M8, M9
     - 1.6
     - 10
     - VDD and VSS pairs centred on the bump rows and columns, power only

The top routes its signals on M2 to M7, and M8 and M9 carry power only.

IR drop
~~~~~~~

The static limit of 3% per rail is shared between the levels, because their drops add. The tile takes
1.0% and the top 2.0%. Functional drop is judged at 1.25 times the power virus (back-to-back
invalidations against full tables, with two fills every cycle), and static drop is linear in current, so
the limits held at the virus itself are 0.8% for the tile and 1.6% for the top. The shift workload, with
alternating data through every chain on all four phases, is held to the same figures. The tile's run has
its supplies ideal at its M6 pins. The top's run is fed at the bump feed points, with each tile drawing
the power of its own run.

.. list-table::
   :header-rows: 1
   :widths: 24 12 20 20 24

   * - Run
     - Limit
     - VDD
     - VSS
     - Power
   * - tile, power virus
     - 0.8%
     - 0.264% (1.85 mV)
     - 0.273% (1.91 mV)
     - 4.26 mW
   * - tile, shift
     - 0.8%
     - 0.125% (0.87 mV)
     - 0.121% (0.85 mV)
     - 5.65 mW
   * - top, power virus
     - 1.6%
     - 1.22% (8.52 mV)
     - 1.03% (7.22 mV)
     - 42.1 mW
   * - top, shift
     - 1.6%
     - 0.822% (5.76 mV)
     - 0.490% (3.43 mV)
     - 48.8 mW

The drops are those that ``signoff`` reports, in percent of its 0.7 V supply and in mV, for both
levels in the release run of release 1.0.2 (run record Release run). The top's power includes its eight tiles.

The two workloads load the top differently, so its maps differ. Under the power virus the top's own
logic draws about 8.0 mW (42.1 mW less eight tiles at 4.26 mW), and the worst drop of both rails lies
at the spine's west end, among the spine registers and their repeaters (VDD at 33.45, 79.38 um). In
shift the top's own logic draws about 3.6 mW (48.8 mW less eight tiles at 5.65 mW) and each tile draws
more than under the virus, so the worst VDD drop moves to ``u_tile_7`` (368.98, 114.04 um), while the
worst VSS drop stays in the spine (55.35, 78.57 um). The last bump column is at x = 375 um and the die
ends 41 um east of it, so tiles 6 and 7 are fed from one side. Inside the tile the virus drop lies along
the spine edge, at the request register's clock buffers (27.16, 63.45 um), and the shift drop lies in
the middle of the entry array (49.46, 32.13 um).

The maps below are those of ``make handoff`` on the databases of release 1.0.2 (``scripts/handoff_ir.py``),
each coloured from 0 to the level's share and red beyond it, with the worst node marked.

.. figure:: ../runs/ir/tif_top_VDD.png

   Top, power virus, VDD

.. figure:: ../runs/ir/tif_top_shift_VDD.png

   Top, shift, VDD

.. figure:: ../runs/ir/tif_tile_VDD.png

   Tile, power virus, VDD

.. figure:: ../runs/ir/tif_tile_shift_VDD.png

   Tile, shift, VDD

The VSS maps of the four runs are beside them in ``runs/ir/``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 28 22

   * - Clock
     - Frequency
     - Period
     - Rising edge
     - Mode
   * - ``clk``
     - 1.125 GHz
     - 888.889 ps
     - 0
     - functional
   * - ``ring_clk``
     - 250 MHz
     - 4 ns
     - asynchronous to ``clk``
     - functional
   * - ``scan_clk0`` to ``scan_clk3``
     - 200 MHz
     - 5 ns
     - n x 1.25 ns for ``scan_clk<n>``, high for 2.5 ns
     - shift

Each partition has one clock mux per domain, so in shift mode both the clk and the ring domain of a
partition take its scan clock. The clocks of the other mode are stopped and held low. Both modes are
timed with 25 ps setup and 10 ps hold uncertainty and derates of 5% early and late on cell and net
delays.

The top's ``clk`` pin feeds a tree of its own along the spine. A trunk of ``BUFx12_ASAP7_75t_L`` buffers
at most 70 um apart runs from the pin to the spine's middle, and an H-tree of equal branches (100 um,
then 50 um) runs from there to a buffer between the two clk pins of each column. The tree builder makes
the registers' tree, which is then fed from the west branch of the H-tree beside the first column, so
that the top's registers share most of their clock path with the tiles. The builder clusters no net of
fewer than 200 sinks, so the tree stage then splits every register leaf of more than 12 sinks or 20 um
of sink box (width plus height) along its longer side, each part behind a buffer like the leaf's own.
The ring and scan clocks have the builder's own trees, and the tree stage gives each column's ring_clk
and scan_clk pins of one net a ``BUFx12_ASAP7_75t_L`` in the spine beside them, and each west clock port
but ``clk`` a buffer beside the port, since the builder drove those pins and its roots from up to
112 um away. Delay buffers at the head of the earlier side then balance the top's registers on paths to
and from the tiles against the tiles' pins plus the insertion delay of the tile's view, with the top's
side 10 ps early (to within 12 ps), first at the tree stage on placement estimates and again after
global route on its parasitics (run record Top register tree). The balance is struck in functional mode
and reported in ``build/tif_top/reports/6_tile_clock.txt`` and ``7_tile_clock.txt``. Each clock gate of
the top drives a branch of the registers' tree of its own, and once routed these branches move apart by
tens of ps, so the routed ECO balances clk and ring_clk again on the extracted wires. Every register of
the top and every tile pin gets a floor below the top's latest register of its clock (35 ps for the
registers on the tiles' paths, 80 ps for the others, 18 ps for a tile pin plus the view's insertion
delay), and delay buffers go ahead of the highest clock inputs whose registers are below their floors.
The nets that lose a load to a buffer are routed again, and the balance is read again on their
extracted wires and struck again in whole buffers until no buffer is added (reports
``build/tif_top/reports/11_clock_balance.txt`` and ``11_clock_balance_N.txt``). In release 1.0.2 the
tree stage split 29 leaves with 65 buffers, the routed ECO's first reading added 97 delay buffers for clk
and 1 for ring_clk and its second none, and flat timing puts every register at the tile pins within
37.0, 28.0 and 22.9 ps of their mean at SS, TT and FF, against 44.4 ps. The sign-off's port skew over
the registers at the top's own ports is 28.7, 19.6 and 14.0 ps, and the clock-pin slew 21.9 ps at TT.

The insertion delay of every clock pin at each corner is in the Liberty views (``min_clock_tree_path``
and ``max_clock_tree_path``). The top's own views, written by ``make handoff``, carry its ``clk``
insertion delay at each corner the same way.

Resets
------

``rst_n`` (clk domain) and ``ring_rst_n`` (ring domain) are asynchronous and active low at the top's
pins. The top synchronizes each in its own domain with two flops and one more register, which drives the
tiles and the top's logic with equal latency. The register behind ``inv_ready`` and ``fill_ready`` is
cleared from the second flop, one edge earlier, so that ready is low at the first edge at which that
logic is held in reset. No flop has an asynchronous reset. The chip's reset
controller must follow the rules below, which are specified in full in the
:ref:`Interface specification, section Resets <interface-resets>`.

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - Reset
     - Domain
     - Minimum low time
     - Clock while low
   * - ``rst_n``
     - clk
     - 8 ``clk`` cycles (7.11 ns)
     - ``clk`` runs
   * - ``ring_rst_n``
     - ring
     - 8 ``ring_clk`` cycles (32 ns)
     - ``ring_clk`` runs

- At power-up, when both resets are asserted together, ``rst_n`` stays low until ``ring_rst_n`` has been
  low for at least 8 ``ring_clk`` cycles.
- ``ring_clk`` must also run after a clk reset, because the tiles reload their configuration through the
  ring side before ``inv_ready`` and ``fill_ready`` rise. Both readies rise within 40 ``clk`` edges of
  the first edge that samples ``rst_n`` high, or within 10 ``ring_clk`` periods of the end of a ring
  reset that ends later.
- After shift mode both resets are applied, at their minimum lengths, before any transfer.

A ring reset alone leaves both readies unaffected.

Modes and scan
--------------

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 22 20 20

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Running clocks
     - Stopped low
     - Hand-off SDC
   * - functional
     - 0
     - 0
     - ``clk``, ``ring_clk``
     - ``scan_clk0`` to ``scan_clk3``
     - ``LEVEL_func_CORNER.sdc``
   * - shift
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``
     - ``clk``, ``ring_clk``
     - ``LEVEL_shift_CORNER.sdc``

Other combinations are not used, so there is no capture mode. Both inputs are static within a mode and
held by case analysis in its SDC. The top's SDC holds the stopped clocks at 0, because they reach the
tiles' clock pins directly and the tiles' views cannot show the tiles' own clock muxes.

The clock muxes are plain and-or cells with no glitch protection, so ``test_mode`` may change only while
``clk``, ``ring_clk`` and all four scan clocks are low. ``scan_en`` changes with it. Both reach their
pins through buffer trees, and a clock that starts before ``test_mode`` has reached a tile's muxes gives a
cut first pulse there, on which the tile's clk and ring muxes can disagree. The procedures therefore wait
5 ns after the two inputs change, which is the largest delay at SS plus a margin of at least 2.5 ns that
also covers the pins' setup times (at most 65 ps). The delays are measured on the final layout by
``make check-mode-settle-final``, part of ``make signoff``, from the top's pins with a ``BUFx4_ASAP7_75t_L``
driver and the 5% late derate.

.. list-table:: Largest delay at SS (release 1.0.2)
   :header-rows: 1

   * - From
     - To
     - Pins
     - Largest delay
   * - ``test_mode``
     - clock-mux selects
     - 36
     - 664.5 ps (``u_tile_7``)
   * - ``test_mode``
     - clock-gate test enables
     - 208
     - 666.0 ps (``u_tile_7``)
   * - ``scan_en``
     - scan-flop scan enables
     - 27,229
     - 1,684.2 ps (``u_tile_6``)

Within the tile alone, from its own pins, the largest delays are 143.0 ps (clock-mux select),
144.5 ps (clock-gate test enable) and 938.6 ps (scan enable). To enter shift mode:

1. Stop ``clk`` and ``ring_clk`` low.
2. Set ``test_mode`` and ``scan_en`` to 1.
3. Wait 5 ns.
4. Run ``scan_clk0`` to ``scan_clk3``.

To return to functional mode:

1. Stop the scan clocks low.
2. Set ``test_mode`` and ``scan_en`` to 0.
3. Wait 5 ns.
4. Run ``clk`` and ``ring_clk``, and apply both resets at their minimum lengths before any transfer.

Scan phases
~~~~~~~~~~~

Tile pair n (tiles 2n and 2n + 1, which form column n) shifts on ``scan_clk<n>``, and the top's own
chains on ``scan_clk0``. The top drives each tile's ``scan_clk`` pin from the phase of its pair. Bits
12k to 12k + 11 of ``scan_in`` and ``scan_out`` are chains 0 to 11 of tile k, and bits 96 to 98 are the
top's own chains.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Phase
     - Rises at
     - Tiles
     - Scan bits
   * - ``scan_clk0``
     - 0
     - 0, 1
     - 0 to 23, 96 to 98
   * - ``scan_clk1``
     - 1.25 ns
     - 2, 3
     - 24 to 47
   * - ``scan_clk2``
     - 2.5 ns
     - 4, 5
     - 48 to 71
   * - ``scan_clk3``
     - 3.75 ns
     - 6, 7
     - 72 to 95

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 14 20 24 22

   * - Level
     - Chains
     - Flops a chain
     - Lockup latch
     - Bits at the top
   * - each tile
     - 12
     - 274 to 275
     - 1, on chain 11
     - 12k to 12k + 11
   * - top
     - 3
     - 284 to 285
     - 1, on chain 98
     - 96 to 98

The counts are ``TILE_SCAN_CHAINS`` and ``TOP_SCAN_CHAINS`` of ``tif_pkg``, 99 chains in all. No chain
exceeds 400 flops, and the lengths over the whole design (274 to 285) lie 3.9% apart against the limit of
5%. Each chain stays within one partition and one phase. A lockup latch (``DLLx1_ASAP7_75t_L``) is placed
where a chain passes from clk flops to ring_clk flops, which happens on the last chain of each partition,
and no chain ends on the first stage of a synchronizer. The chains are stitched by location after global
placement, so the order of their flops follows the placement. Each level's build writes that order to
``build/LEVEL/scan_chains.txt``, and the hand-off does not carry it.

Port timing
-----------

Budgets are the external share of the period and count from the mean clock arrival at the port
registers. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 38 18 12 16 16

   * - Top ports
     - Input
     - Output
     - Clock
     - Mode
   * - ``inv_valid``, ``inv_data``, ``inv_ready``
     - 400 ps
     - 400 ps
     - ``clk``
     - functional
   * - ``fill_valid``, ``fill_data``, ``fill_ready``
     - 355 ps
     - 355 ps
     - ``clk``
     - functional
   * - ``target_*``
     -
     - 445 ps
     - ``clk``
     - functional
   * - ``ring_in_*``, ``ring_out_*``
     - 1.8 ns
     - 1.8 ns
     - ``ring_clk``
     - functional
   * - ``scan_in``
     - 100 ps, setup one cycle later
     -
     - ``clk``
     - functional
   * - ``scan_out`` of chains that end on clk flops
     -
     - 100 ps
     - ``clk``
     - functional
   * - ``scan_out[12k+11]``, ``scan_out[98]``
     -
     - 1.8 ns
     - ``ring_clk``
     - functional
   * - ``scan_in``, ``scan_out``
     - 2.5 ns
     - 2.5 ns
     - phase of the chain
     - shift
   * - ``inv_*``, ``fill_*``, ``target_*``, ``ring_in_*``, ``ring_out_*``
     - 2.5 ns
     - 2.5 ns
     - ``scan_clk0``
     - shift
   * - ``rst_n``, ``ring_rst_n``
     - 888.889 ps to the synchronizer, no hold check
     -
     -
     - both

In functional mode every scan flop loads D, so ``scan_in`` reaches no flop's state. Its setup check is
moved out by one cycle, which leaves room for the hold buffers that shift mode needs ahead of the tiles of
pairs 1 to 3, and its hold check stays on the launching edge. ``test_mode`` and ``scan_en`` carry no
budget.

Each budget counts from the register nearest the mean clock arrival of the design that is timed. For
the top alone, as its sign-off, its hand-off SDC and its views time it, that is the mean over the top's
own registers. Flat timing of both levels takes the mean over the tiles' registers too, and its reference
lay 54.4 ps later at SS in the release run of commit 4d85001, 14.4 ps later in release 1.0.1 and 16.6 ps
earlier in release 1.0.2. The routed ECO therefore finds that lead on its own netlist in a flat session at
SS (``flow/tif_top/flat_reference.tcl``) and leaves every invalidation and fill input path the lead and
10 ps more of setup slack against the top's own reference, so that the budgets hold in both readings
(run record Port paths of the routed top).

The tile has half of the clk period (444.444 ps) at its clk ports (``req_*``, ``fill_*``, ``rst``,
``hit_cores``, ``ready`` and, in functional mode, ``scan_in`` and the ``scan_out`` of chains 0 to 10),
and the spine hop takes the other half at the top. Its ring ports and ``scan_out[11]`` have 2 ns on
``ring_clk``, and every tile port has 2.5 ns on ``scan_clk`` in shift mode.

In functional mode every path between ``clk`` and ``ring_clk`` is bounded to one clk period with no hold
check. At the tile these are the configuration and status crossings, and at the top the step of chain 98
through its lockup latch. The tile's view holds no path inside the tile, so the top's SDC cannot name the
tiles' crossings from ``ring_clk`` to ``clk``. A flat run of both levels adds them
(``constraints/tif_top_flat_func.sdc``).

Deliverables
------------

``make handoff`` writes the hand-off into ``build/handoff/`` from the final databases in ``build/``: each
level's ``11_eco`` files, the routed tile's views in ``build/tif_tile/views/`` and the last sign-off runs
in ``build/signoff/``. The top must have been built on those views, as ``make signoff`` builds it. The
target builds nothing through the flow and stops at a missing file. It then reads every hand-off SDC back
(``check-handoff-sdc``, below). The run time of each part is written to
``build/handoff_work/summary.txt`` and that of each tool session to ``build/handoff_work/run_times.txt``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - View
     - File in ``build/handoff/``
     - Source
   * - GDS
     - ``tif_tile.gds``, ``tif_top.gds``
     - ``11_eco.gds`` of each level
   * - netlist
     - ``tif_tile.v``, ``tif_top.v``
     - ``11_eco.v`` of each level
   * - parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - ``11_eco.spef`` for SS, ``scripts/handoff_spef.tcl`` for TT and FF
   * - abstract
     - ``tif_tile.lef``, ``tif_top.lef``
     - the tile's views (``flow/abstract.tcl``), ``scripts/handoff_views.tcl`` for the top
   * - timing models
     - late views (setup): ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF_late.lib``; early views
       (hold): ``LEVEL_SS_early.lib``, ``LEVEL_TT_early.lib``, ``LEVEL_FF.lib``
     - the tile's views and ``flow/abstract.tcl`` with ``VIEW_ARCS`` for its second views,
       ``scripts/handoff_views.tcl`` for the top
   * - constraints
     - ``LEVEL_MODE_CORNER.sdc`` for the modes ``func`` and ``shift`` and the corners SS, TT and FF
       (``tif_top_func_SS.sdc`` and so on)
     - ``scripts/handoff_sdc.tcl`` from ``constraints/LEVEL_MODE.sdc``
   * - pin order
     - ``tif_tile_pins.txt``, ``tif_top_pins.txt``
     - ``scripts/pin_order.tcl``
   * - IR reports
     - ``ir/RUN/VDD.log``, ``VSS.log``, ``VDD.voltage.csv``, ``VSS.voltage.csv``, ``VDD.png``, ``VSS.png``
       for the runs ``tif_tile``, ``tif_tile_shift``, ``tif_top`` and ``tif_top_shift``, and
       ``ir/summary.rst``
     - the sign-off runs, ``scripts/handoff_ir.py`` for the maps and the summary

The top's GDS contains the tile's GDS. The top's netlist instantiates ``tif_tile`` as a cell and the top's
SPEF holds only the top's nets, so flat timing reads the netlists and SPEF files of both levels together.
The sign-off extracts its parasitics at SS, TT and FF with the kit's single set of extraction rules, so
the three SPEF files of a level carry the same parasitics. The flow's SPEF serves as the SS file, and TT
and FF are extracted from the final database with the same rules. A kit with rules for each corner names
them in ``HANDOFF_RC_RULES_TT`` and ``HANDOFF_RC_RULES_FF``.

The Liberty views of both levels are timing models of the routed level with its SPEF, written one corner
per session, because with several corners loaded ``write_timing_model`` gives every view the slow
corner's clock-to-output. They are written from ``constraints/LEVEL_flow.sdc`` and carry no source
latency. ``write_timing_model`` folds an input's driving cell into that input's arcs and checks, where the
level above adds its own driver's delay again, so the top's views are written with no driving cell on any
port, and the tile's with none on its clock ports (its data inputs keep the SDC's ``BUFx4``, which the
views that the top was built on carry; run record Liberty views against the release 1.0 layout, Every
corner on the release 1.0.1 layout).
The clock ports are timed from a fixed edge instead: 22, 16 and 13 ps at SS, TT and FF on the tile, the
edge of the top's column buffers, and 15, 10 and 8 ps on the top, that of the sign-off's port driver. The
tile's clock pins carry a transition limit of 35, 28 and 22 ps at those corners, which the top's trees
meet, and every data input of both levels a limit of 100 ps. The top's model times the tiles through
their own views. The LEF is written from the same database with its occupied layers bloated. The top's
LEF has every M9 strap as a supply pin, where the bumps land, because the top's database has supply pins
only where those straps meet the die edge.

``write_timing_model`` times the block with the derates set aside, so ``flow/model_checks.tcl`` corrects
every view after it is written. Each setup and hold value gets the difference that the 5% derates make to
the worst path from its input to the registers of its clock, and becomes a table over the edge at the
input (5, 20, 50 and 100 ps), measured with that edge on the block's input pins. The check values
therefore already carry the block's own derates. The clock-to-output and combinational arcs are written
without derates, and the level above derates them as it derates its own cells.

A view holds one clock-to-output table per arc, so each corner has two views: a late one with the latest
clock-to-output paths, for setup, and an early one with the earliest, for hold (8.2 ps apart at the
tile's ``hit_cores[11]`` at FF on the release 1.0 layout). The flow's own views are the late ones at SS
and TT and the early one at FF; the hand-off adds the others. A timer reads both at a corner, for example
in OpenSTA::

    read_liberty -max tif_tile_SS.lib
    read_liberty -min tif_tile_SS_early.lib

On the release 1.0.1 databases, so read at SS, the top's worst hold path from ``u_tile_0``'s
``hit_cores`` read 109.6 ps of slack against 122.8 ps through the SS view alone, and its setup stayed
at 572.7 ps. With one view a corner, hold at SS read up to 26.7 ps more slack than flat timing and setup
at FF up to 20.7 ps. The top's early and late views time the tiles through the tile's views of the same
kind.

.. list-table:: Derates when timing through the views
   :header-rows: 1
   :widths: 40 60

   * - Arcs of the views
     - Derate
   * - setup and hold at the inputs
     - inside the view; none is applied on top (no ``set_timing_derate -cell_check``)
   * - clock-to-output and input-to-output delays
     - the integrator's own, as for any cell (the sign-off applies 0.95 early and 1.05 late with
       ``set_timing_derate -cell_delay``)
   * - the integrator's wires to and from the pins
     - the integrator's own (``-net_delay``)
   * - clock insertion (``min_clock_tree_path``, ``max_clock_tree_path``)
     - none; these are the block's tree without derates, for balancing only

Each hand-off SDC holds the sign-off constraints of its level and mode as the timer holds them after
reading ``constraints/LEVEL_MODE.sdc`` on the final database, so it sources no file. The port budgets
count from a reference pin, which the sign-off picks at each corner as the register nearest its clock's
mean arrival at that corner. A file is therefore written for each corner, in a session with that corner
alone loaded, and names the same register as the sign-off at that corner. A file must be used at its own
corner only, because the registers differ between corners and the port slacks would move by the spread of
their arrivals. The enable and test pins of the clock gates are set to don't-care, because OpenSTA passes
no rising edge through a gate that ``test_mode`` holds open.

``check-handoff-sdc`` reads each hand-off SDC at its own corner (SS, TT and FF) in a fresh OpenSTA session
with the hand-off netlist, SPEF and tile views and the kit's cell Liberty. It compares the worst setup and
hold slack from every input and to every output with those of the same timing run on the final database
with the original constraints. It also compares the slack of every endpoint whose worst path starts or
ends at a port with the sign-off's own timing facts (``build/signoff/LEVEL/timing/MODE/CORNER/sta.tsv``).
The check fails on a difference over 1 ps, on a port constrained in one session only, on any message while
the SDC is read, on a missing file, on a sign-off run of another database or other constraints, and on a
session that crashes, ends early or runs beyond 900 s. ``check-handoff-sdc-fault`` adds 20 ps to the setup
input delay of ``req_valid`` in the tile's functional SDC at SS, and must fail on that port.

The pin order lists one pin per line with its order, edge, layer and the x and y of its centre in um. The
west and east edges run from south to north and the north and south edges from west to east.

``make handoff-ir`` copies the IR reports of the last sign-off runs of each level from
``build/signoff/LEVEL/ir/`` and ``build/signoff/LEVEL_shift/ir/``, and stops for a run that is missing or
that read another database than the hand-off's. ``ir/summary.rst`` gives each run's power and, for each
rail, the worst drop, where it lies and the share of the level's limit that it takes. The shares are
percentages of 0.63 V, the slow corner's supply. The sign-off's IR analysis runs at 0.7 V, and its own
percentages are of that supply. Each map shows the largest drop in each bin of the level, coloured from
0 to the level's share and red beyond it, with the worst node marked.

Liberty views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff`` times the top through the tile's views and judges neither level's view against its layout, so
each view is compared with flat timing of the released netlists, which reads both levels' netlists and
SPEF together (``make check-view-agreement``, part of ``make handoff``). For the tile, the paths through
the tile pins are compared as the top's sign-off times them through the tile's view and as flat timing
times them through the tile's netlist, for each tile and pin group. For the top, the worst path at each
port group of a wrapper around the top's own view is compared with the same group in flat timing. Setup
and hold are compared at SS, TT and FF in both modes, 24 verdicts, setup through each corner's late view
and hold through its early view. A view fails where it reads more than 5 ps more slack
than flat timing on any group (``VIEW_AGREEMENT_LIMIT_PS``), or more than 20 ps less on a clk group in
functional mode (``VIEW_AGREEMENT_PESSIMISM_PS``). ``check-view-agreement-optimistic`` writes a tile view
with every setup value 10 ps smaller and must fail on a tile's pins.

On the databases of release 1.0.2 the check passes all 24 verdicts (``make handoff``, run record Release
run), and the case with 10 ps less setup fails on ``u_tile_3``'s ``ring_out`` at +9.5 ps. The table gives
the largest difference in ps over the compared groups, positive where the view reads more slack than
flat timing. The largest is the tile's +4.6 ps in hold at SS on ``u_tile_6``'s ``rst`` pin. The tile's
views keep the SDC's driving cell on their data inputs, which cost the top's views up to 7.1 ps on the
release 1.0.1 layout; there a tile view written by hand without it (SS, early, compared in functional
hold only) read +2.8 ps where the hand-off's read +4.8 ps (run record Liberty views against the release
1.0 layout). The hand-off keeps the tile's views as the top was built on them, since writing them
otherwise means building the top again. With one view a corner, hold at SS read up to 26.7 ps too much
slack and setup at FF up to 20.7 ps on the release 1.0.1 layout, and on the views of release 1.0 the
check of setup at SS and hold at FF alone failed all eight verdicts.

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - tile
     - functional
     - +1.7
     - +1.9
     - +2.5
     - +4.6
     - +3.0
     - +2.3
   * - tile
     - shift
     - +1.2
     - +0.6
     - +0.5
     - +3.1
     - +1.4
     - +1.0
   * - top
     - functional
     - +0.4
     - +0.7
     - +0.7
     - +0.0
     - +0.1
     - +0.1
   * - top
     - shift
     - +2.1
     - +1.4
     - +1.1
     - +1.8
     - +0.5
     - +0.3

The largest pessimism on a clk group in functional mode is 2.7 ps (the tile's ``req`` into ``u_tile_6``,
setup at SS).

Not checked
-----------

- There is no capture mode, so no test patterns were generated and no capture or at-speed timing was
  run. The chains are checked by shifting a pattern through every chain of both final netlists
  (``check-scan-shift``).
- The ports are timed against their budgets with a ``BUFx4_ASAP7_75t_L`` driver and 5 fF loads, not
  against the chip's drivers, wires or clock jitter.
- A mode change is timed only as the delay of ``test_mode`` and ``scan_en`` to their pins at SS (Modes),
  because every sign-off mode holds both by case analysis. No path through a change of either is timed.
- Only static IR drop is analysed, with the bump feed points as ideal sources. Bump, package and chip
  grid resistance, current density and dynamic drop are not, so the step in supply current that the four
  scan phases are staggered to limit has not been measured.
- The drops of the two levels are taken in separate runs and added, and no run analyses them together.
- The bump positions are checked against the top's own grid, not against the chip's bump map.
- ``signoff`` does not judge whether the budgets of the two levels match, which flat timing covers in
  OpenSTA alone. No other timer has read the hand-off SDC files or the views.
