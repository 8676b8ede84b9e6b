Design specification
====================

Inverurie-TIF is the TLB range-invalidation filter of a 96-core server processor. It keeps, for every
core, a coarse summary of the translations that the core's TLBs may hold, and turns each range
invalidation into the set of cores that may hold an affected translation, so that a shootdown goes only
to those cores. The chip has one filter. It is built in ASAP7 for 1.125 GHz at the slow corner (SS,
0.63 V, 100 C) as one top level with eight instances of one hardened, logic-only tile. Tile k serves
cores 12k to 12k + 11.

The behaviour at the ports, the rules of the tables and the figures that verification needs are given
in the :ref:`Interface specification <interface-conventions>`. This document gives the structure that
implements them, its floorplan and clocking, and the budgets that hold it together.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Instances
     - Contents
   * - ``tif_top``
     - one
     - intake, fill router, forward and return spine, collector, reset synchronizers, two ring registers
   * - ``tif_tile``
     - ``u_tile_0`` to ``u_tile_7``
     - request path, summary tables, comparator bank, merge unit, ring node, clock-domain crossings

The tile has no index strap. The top places each tile's hits at bits 12k to 12k + 11 of the core set,
and the ring addresses a node by its hop count.

The requirements estimate 25,000 cells a tile and 15,000 in the top. The tile comes near its estimate at
three entries a core. The top holds only the registers of the pipeline outside the tiles, so it is far
smaller than its estimate when synthesized, and most of its placed cells are the buffers of its 562 ports,
the repeaters of the 400 um spine, the clock trees and the hold buffers of the scan chains. Nothing was
added or removed to meet either estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Estimate
     - Synthesized
     - Placed, final
     - Run
   * - ``tif_tile``
     - 25,000
     - 22,355
     - 25,357
     - release run
   * - ``tif_top``, own cells
     - 15,000
     - 2,967
     - 9,095
     - release run

The top's registers are the intake register (valid, 96 bits), the fill router's two lanes and its held
lane, the forward spine (request, two fill lanes and each tile's lane select), the return spine (96 hits),
the tag delay line (cycles 2 to 8), the collector and output registers, the reset synchronizers and the
ring's input and output registers. The intake queue is one register deep. Nothing after it stalls, and
``inv_ready`` is low only during reset and reload and in the one cycle after a pair of fills for one tile,
when the left-over fill drains. A request is therefore never held longer than the cycle in which it is
accepted, and a deeper queue would add latency without adding throughput.

Clocking
--------

Each partition has one clock mux (``tif_clock_mux``) per domain. The clk domain takes ``clk`` and the
ring domain takes ``ring_clk`` in functional mode, and both take the partition's scan clock when
``test_mode`` is 1. The scan clock is ``scan_clk0`` in the top and the tile's ``scan_clk`` port, which
the top drives from ``scan_clk<n>`` for tile pair n. The periods and phases are given in the interface
specification, section Clocks and modes.

Register groups with an enable are clocked through ``tif_clock_gate``, an ICG whose test enable is
``test_mode``. In the tile these are the entries of each core (enabled by a write to that core) and the
wide request and fill registers (enabled by their valid bit). In the top they are the intake, spine and
collector data registers. There are no latches except the lockup latches that scan insertion adds.

The only clock-domain crossings are the tile's configuration and status crossings (see
`Configuration ring`_) and the two reset synchronizers in the top. The ring passes through the top
without a crossing.

Pipeline
--------

Requests and fills travel fixed-latency paths. Nothing after the ports stalls, and the only hold is the
one-cycle hold of a lane in the fill router described under `Ordering`_. Cycle n in the table is n cycles
after the transfer edge, and each row names the register that holds the operation in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Request path
     - Fill path
   * - 1
     - intake register (west strip)
     - fill register and router (west strip)
   * - 2
     - spine request register (spine's west end)
     - spine fill registers, two lanes with valid and tile number
   * - 3
     - tile request register
     - tile fill register, M1 reads the core's entries
   * - 4
     - distribution register, compare stage 1 reads the table
     - M1 register, M2 applies the merge rules and writes the table
   * - 5
     - compare stage 1 register, stage 2, per-core OR, force and disable
     - the table holds the result
   * - 6
     - tile hit register (``hit_cores``)
     -
   * - 7
     - spine return register (spine's west end)
     -
   * - 8
     - collector register, tag from the top's delay line
     -
   * - 9
     - ``target_*`` output register
     -

The latency of 9 cycles leaves one cycle inside the limit of 10 for a stage that timing may call for.
Such a stage must go after the table read, or be matched by one on the fill path, to keep the order
described under `Ordering`_. The valid bit travels with the request through the tiles, and the top keeps
its own copy of valid and tag in a delay line up to cycle 8, because the tiles have no valid output.

The router splits the global core number into a tile (core / 12) and a local core (core mod 12), drops
cores above 95, and limits and raises the size. The base is aligned in the tile. The per-tile lane select
sits beside each tile between the spine fill registers and the tile's fill port, so that the two lanes
run the length of the spine once.

Tables and comparators
----------------------

Each tile holds 12 x ``ENTRIES`` entries of 58 bits in flops, one column of entries per core. The request
bus enters at the spine edge, and the distribution register keeps copies of the request for groups of
cores, so that no request net spans the whole tile.

Every entry is compared with the request in each cycle, in two stages. Stage 1 in cycle 4 reads the
table and the distribution register and splits each 36-bit magnitude compare into parts that it
registers. Stage 2 in cycle 5 completes the compares from the stage 1 register alone, never from the
table, so that a request reads the table in one cycle only. The per-core OR, the force bits and the
disable bit then go into the hit register. A request whose start page is above its end page sets every
hit bit in the tile.

Merge unit
----------

The merge unit takes at most one fill per cycle. The tile fill register (cycle 3) selects the core's
entries from the table (M1). The M1 register holds the fill and those entries, and M2 evaluates the four
merge rules of the interface specification, chooses an entry and writes the table at the end of cycle 4.

When the fill in the tile fill register is for the same core as the fill in the M1 register, the M1
register takes M2's write data instead of the table read. This bypass covers back-to-back fills and a
flush followed by a fill. The loop from the M1 register through evaluation, choice and bypass back to the
M1 register is the tile's hardest timing path (see `Budgets`_). Work that depends on the fill alone, such
as the region's last page and its context key, is done in cycle 3 to shorten it.

Ordering
--------

A request sees every fill and flush transferred at an earlier edge and none of its own edge. Three
mechanisms keep this order.

1. A request transferred at edge t reads the table in cycle t + 4, and a fill transferred at edge t is in
   the table in cycle t + 5. A fill of an earlier edge is therefore always in place when a later request
   reads the table.
2. When both lanes of a transferred pair name one tile, lane 0 goes on at once and lane 1 waits one cycle
   in the router. In the next cycle both ``fill_ready`` and ``inv_ready`` are low, so no request and no
   fill is taken behind the held fill. The held fill reaches the table in cycle t + 6, and the first
   request that can follow it is transferred at t + 2, which reads the table in cycle t + 6. No more than
   one fill is ever held, requests never wait, and the latency stays 9 cycles.
3. The M1 bypass of the merge unit orders fills of one core at consecutive edges.

Both readies are registers. Each is the AND of the eight tiles' ``ready`` outputs, the top's own
out-of-reset state and the absence of a same-tile pair in the previous cycle.

Configuration ring
------------------

The ring enters at the top's west edge, passes a plain top register, the nodes of tiles 0 to 7 and a
second top register, and leaves at the west edge. Both top registers are reset by the ring reset, which
holds the frame bit low. Each node parses frames, decrements the hop count, writes or reads its registers
and forwards the frame through its register stage. After a ring reset a node forwards nothing until
it has seen the frame bit low once, so a frame that was cut by the reset is dropped whole.

Configuration crosses from the ring domain to the clk domain as held data with a toggle. The ring side
keeps its registers as the held data and flips ``cfg_toggle`` on every write to a configuration register,
once as its reset ends, and once for each reload request from the clk side. When several of these fall on
one ring edge it flips once, because two flips on one edge would cancel and the clk side would miss the
change. The clk side synchronizes ``cfg_toggle`` (``tif_sync``) and loads its whole shadow of force,
disable and extension limit on every change it sees.

The clk side flips ``reload_toggle`` once as its own reset ends. The ring side synchronizes it and answers
each change by flipping ``cfg_toggle``. The clk side's ``ready`` goes high at its first shadow load after
the reset, so a reset of either domain alone leaves both sides agreeing. Every toggle and every
synchronizer is reset by its own domain's reset, and a reload after one side's reset that the other side
did not need is harmless.

Status crosses back the same way. Every 32 clk cycles the clk side copies ``full[11:0]`` into
``status_hold`` and flips ``status_toggle``. The ring side synchronizes the toggle and loads its status
shadow on each change. The held data changes only every 32 clk cycles, which is longer than three ring
clock cycles, so it is stable whenever the ring side samples it.

Note that a synchronizer that leaves reset while the other side's toggle is high sees a change that no
flip caused, and its load can then fall on an edge where the held data is changing. The value loaded may
mix old and new bits. The flip that goes with each change of the held data always follows with a clean
load, which is why the interface specification gives the timing of a write and of status per bit.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. The top synchronizes each in its own domain
with a two-flop ``tif_sync`` whose reset input is tied low and whose reset value is 0, so reset is
asserted from the first samples after power-up. One more register at the west end (``rst_q``, the
inverted synchronizer output) drives the tiles' ``rst`` or ``ring_rst`` ports and the top's own logic.
The distribution has equal latency to every tile, so all tiles and all ring nodes leave reset on the same
edge of their clock. Inside the tile ``rst`` and ``ring_rst`` are registered once more before use to take
the fanout.

No flop has an asynchronous reset, because no ASAP7 scan flop has one. Only valid bits, state and
configuration are reset. Wide datapath registers behind a valid bit are not. The minimum reset lengths and
the outcome in every cycle around a reset are given in the interface specification, section Resets.
Eight cycles of each clock cover the synchronizer, the distribution registers and the one cycle that
asynchronous sampling can lose, with margin.

Scan and test
-------------

Every flop becomes an SDFH scan flop, swapped in by an odb script in the flow, and the RTL has only the
``scan_in`` and ``scan_out`` ports with the outputs held low. Tile pair n (tiles 2n and 2n + 1) shifts on
phase n and the top on phase 0. The stagger keeps the step in the tester supply's current within its
limit. Chains stay within one partition and one phase, hold at most 400 flops, and are within 5% of each
other in length over the whole design. A lockup latch (``DLLx1_ASAP7_75t_L``) goes wherever a chain passes
from one clock tree to another, and no chain ends on the first stage of a synchronizer.

The chain counts ``TILE_SCAN_CHAINS`` and ``TOP_SCAN_CHAINS`` are set from the flop counts of the first
synthesis at three entries. Because the 5% balance is global, the top's count follows the tile's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Scan flops
     - Chains
     - Flops a chain
   * - ``tif_tile``
     - 3,297
     - 12
     - 274 to 275
   * - ``tif_top`` (its own flops)
     - 853
     - 3
     - 284 to 285

In the release run the chains hold 274 to 285 flops over the whole design, so the longest is 3.9% longer
than the shortest (layout checks of both final databases, run record Release run).

The flow's own SDC leaves ``test_mode`` and ``scan_en`` free, so that repair sees the shift paths through
the clock gates, and the sign-off modes hold them by case analysis. The shift-mode power workload shifts
alternating data through every chain on all four phases. Alternating data gives the greatest Hamming
distance between successive vectors, which is the AntiRandom scheme of the reference thesis on functional
tests for delay faults (section 2.4).

Floorplan
---------

The floorplan follows the data flow. The outline was fixed at RTL freeze from the routed tile's measured
area at 58% utilization (see Tile area).

Die and tiles
~~~~~~~~~~~~~

The die is 416.16 x 150 um (62,424 um2). The west strip, west of the first column at x = 23.976 um,
holds the intake, the fill router, the collector, the reset synchronizers and the buffers of every top
port. Its rows end at the tiles' 1.08 um halo, as do the spine's. The tiles sit in two
rows of four with their pin edges facing the spine between the rows. The core spans the tile rows only,
so the 3.45 um strips between the tiles and the die's north and south edges hold no rows, rails or cells
of the top. The channels between the columns carry wires only and have no rows either, so the top's own
cells are in the west strip and the spine.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Placement
   * - tile outline
     - 90 x 65.61 um (1.37:1, 5,905 um2), spine edge north in the tile's own coordinates
   * - column of tile k
     - k / 2, at x = 23.976 + 100.008 x column um
   * - row of tile k
     - south row (y 3.45 to 69.06 um) for even k in orientation R0, north row (y 80.94 to 146.55 um)
       for odd k in orientation MX
   * - channels between columns
     - 10.008 um, at most 12 um
   * - spine
     - the 11.88 um channel between the rows (y 69.06 to 80.94 um, 44 rows), centred on a bump row

MX flips the tile in y only, so both rows keep the same left-to-right pin order along the spine. The
column pitch is 100 um rounded to the tiles' pin grid: a tile's x must be a multiple of the site width
(0.054 um) and of the M3 pitch (0.036 um), so that its pins stay on the top's tracks, and the nearest
multiple of 0.108 um is 100.008 um. The last column then sits 24 nm east of the bump grid's pitch, which
no bump or strap of the grid can see (the M8 and M9 straps are 1.6 um wide and the bump pads 16 um).

Spine
~~~~~

The spine registers sit at the spine's west end, so every bus crosses the spine once and runs one way.
Its repeaters, the shift-mode hold buffers of tile pairs 1 to 3 and the lane selects sit in the spine.
The table compares the wires at the spine's west end with its horizontal tracks.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Spine content
     - Wires
     - Tracks
   * - request (valid and 86 bits)
     - 87
     -
   * - two fill lanes (valid, tile number and 61 bits each)
     - 130
     -
   * - returning hits
     - 96
     -
   * - ring, into tile 0 and back from tile 7
     - 18
     -
   * - clocks, resets, test controls
     - 10
     -
   * - tiles' scan chains, in and out
     - 192
     -
   * - M2, M4 and M6 over 11.88 um at global route
     -
     - 741
   * - total
     - 533
     - 741

The scan chains run at 200 MHz with a 2.5 ns budget, so they need no register in the spine. Global route
of the placed top found at most 383 nets across any cut of the spine (at x = 69 um), against 375 in the
first pass and 397 with a 94 um tile, before the scan chains moved onto it (run record Closure at RTL
freeze). The tiles' views leave M6 open between their supply straps, so the top's horizontal wires may
also pass over the tile rows, which global route needed once the clock tree and the scan hold buffers
were in.

Tile area
~~~~~~~~~

Utilization is the routed design's cell and tap area over the core area, and its target is 58%. The tile
area is estimated from the cell count as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step (estimate)
     - Area
   * - synthesized tile at ``ENTRIES`` = 3 (22,355 cells, 3,297 flops), measured
     - 2,510 um2
   * - with scan flops (0.073 um2 more for each ``SDFHx1``)
     - 2,750 um2
   * - with repair and clock tree, 8 to 24% more
     - 2,970 to 3,410 um2
   * - core area at 58%
     - 5,120 to 5,880 um2

``ENTRIES`` was set at the first synthesis to come nearest 25,000 cells per tile, which gave 3. Four
entries would add about 700 flops and 250 um2.

The first routed tile (90 x 62.1 um) took 3,205 um2 of cells and taps in a 5,263 um2 core, 60.9%. A core
of 3,205 / 0.58 = 5,526 um2 or more meets the target, so the tile grew to 65.61 um (243 rows), a core of
87.80 x 63.45 um (5,571 um2) and a die of 5,905 um2. The same cells would take 57.5% of it. One row fewer
(57.8%) would leave 0.2% for the run-to-run change in repair, which is more than that (3,129 to 3,217 um2
of cells at global route in the outline runs, run record Tile outline at RTL freeze). The width stays at
90 um so that the channels stay 10 um at the 100 um column pitch. Taller tiles had failed in the top
before, because its scan port buffers and power rails sat in the thin strips between the tile rows and
the die edge. With every port on the west edge and no rows in those strips, both causes are gone. The
record of the attempts is the run record Tile outline at RTL freeze.

Pins
~~~~

Every pin of the tile is on its spine edge, on M3, in the spine's pin order from west to east:
``hit_cores`` and ``ready``, ``req_valid`` and ``req_data``, then ``clk``, ``rst``, ``scan_clk``,
``test_mode`` and ``scan_en``, then ``fill_valid`` and ``fill_data``, and last the ring's clock, reset
and ports. The hits return west, so they leave from the end nearest the spine's return register. The
clocks sit between the request and fill buses, so that the tile's clock roots are near the middle of the
edge, and the ring ports are last because the ring advances east from column to column. Each scan chain
is a vertical stripe of the tile, and its ``scan_in`` and ``scan_out`` pair sits in the order where the
edge passes over the middle of its stripe (chain n near x = 3.75 + 7.5n um), inside whichever group
is there and with no gap of its own. The chain runs from the spine edge down the west half of its
stripe and back up the east half. Pins are one every 0.36 um (10 tracks), with 1 um between groups, and
where a scan pair is wanted under pins already placed the rest move east by a pitch.

Every port of the top is on the west edge on M4, centred on the spine, from south to north:
``scan_in``, ``target_*``, ``inv_*``, the clocks, resets and test controls, ``fill_*``, the ring ports
and ``scan_out``. The request and fill ports flank the spine's west end, where the intake and router
feed the spine registers. The scan ports of the tiles' chains and of the top's own three are wide
interfaces like the others, and their nets run along the spine to the tiles' spine edges.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Edge
     - Pins
     - Room
   * - tile spine edge (90 um)
     - 211
     - about 83 um from the first scan pair (x = 3.6 um) to the last pin, at a pitch of 0.36 um on M3
       (10 tracks)
   * - top west edge (150 um, 143.1 um beside the core)
     - 562
     - 139.2 um at a pitch of 0.24 um on M4 (5 tracks), y 4.68 to 143.87 um

Bumps
~~~~~

Supply enters from bumps on a 50 um grid at (25 + 50i, 25 + 50j) um, with VDD where i + j is even and VSS
where it is odd. The spine's centre line (y = 75 um) is on a bump row and the column pitch is twice the
bump pitch. Every tile, mirrored or not, therefore sees bumps 1.0 um and 51.0 um from its west edge
(1.024 um in the first column, 1.000 um in the last), both 44.06 um from its spine edge, with the same
nets at the same positions.

Power grid and IR drop
----------------------

The tile grid has M1 and M2 followpins, M5 straps spaced to leave tracks for the request bus, and M6
straps that are the tile's supply pins. The top has followpins with M5 and M6 straps in its own
standard-cell areas (the west strip and the spine), M7 straps every 10.8 um over the whole core, which
join those M6 straps and the tiles' M6 pins to M8, and wide M8 and M9 meshes. The M8 and M9 straps run in
VDD and VSS pairs centred on every bump row and column. The top's IR sources are points on the M9 straps
under each bump.

The static limit of 3% per rail is shared out between the levels, because their drops add. The tile
takes 1.0% and the top 2.0%. Functional drop is measured at 1.25 times the power virus, and static drop is
linear in current, so the limits held at the virus itself are 0.8% for the tile and 1.6% for the top. The
shift workload is held to the same figures, which is stricter than required.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Budget
     - Value
   * - layers
     - Tile signals M1 to M5 with M6 for the grid. Top signals up to M7. M8 and M9 carry power only.
   * - threshold voltage
     - LVT by default, SLVT at most 25% of the cells of each level, no RVT.
   * - cells
     - Tile about 25,000 at ``ENTRIES`` = 3 (22,355 synthesized), top about 15,000, about 210,000 placed
       in all. The locked ceilings are twice these.
   * - spine hop
     - The top's share of a hop is the period less the tile's 444 ps port budget and the 25 ps
       uncertainty, which is 420 ps. A 400 um hop at SS takes about 215 ps with ``BUFx6f`` to
       ``BUFx12f`` repeaters every 100 um on M6, which leaves about 205 ps for the spine register's
       clock-to-output, the lane select and the derates.
   * - merge loop
     - Estimated near 900 ps at SS with LVT and OCV against 864 ps available. It is a recurrence, so the
       spare latency cycle cannot help. Its cone may take SLVT, and the loop is restructured if its slack
       at placement is negative.
   * - placed timing
     - Within 5% of the period (44 ps) at SS, with scan flops, clock gates, OCV and uncertainty, before
       routing starts.
   * - utilization
     - Scan flops add about 9% to the synthesized area and repair and the clock tree 8 to 24% more, so
       the outline is fixed from the first routed tile.

Verification
------------

The transaction-level reference model applies the rules of the interface specification, and its directed
cases were derived from that document. The self-checking top-level testbench is written from
the specification alone, separately from the RTL. It checks each tile where it stands, and its runs
(``test=random``, ``test=ordering``, ``test=directed``, ``test=ring``, ``test=resets``,
``test=reset_load``, ``test=virus`` and ``test=shift``) cover the cases of the Design review. The virus run measures the throughput and
latency figures and gives the activity for power. The protocol models (``make model``) check the system
contract and the ordering mechanisms. ``signoff`` judges both levels in both modes, and the project's own
scripts cover the scan shift simulation, the four-state reset simulation, flat timing across the
hierarchy and the floorplan and scan targets.
