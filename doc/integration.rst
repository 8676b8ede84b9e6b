Integration notes
=================

Inverurie-TIF is handed to the chip as two hardened levels. The tile ``tif_tile`` is a logic-only block
of 90 x 62.1 um. The top ``tif_top`` is a block of 450 x 150 um that holds eight instances of the tile
(``u_tile_0`` to ``u_tile_7``) with the intake, the fill router, the spine, the collector and the reset
synchronizers. The chip places ``tif_top`` as one block, connects its west edge to the fabric and feeds
it from the bump grid. What is seen at the ports is given in the
:ref:`Interface specification <interface-conventions>`, and the structure behind it in the Design
specification.

Deliverables
------------

``make handoff`` writes the hand-off into ``build/handoff/`` from the final databases in ``build/``: each
level's ``11_eco`` files, the routed tile's views in ``build/tif_tile/views/`` and the last sign-off runs in
``build/signoff/``. The top must have been built on those views, as ``make signoff`` builds it. The target
builds nothing through the flow and stops at a missing file. It then reads every hand-off SDC back
(``check-handoff-sdc``, below). The run time of each part is written to ``build/handoff_work/summary.txt``
and that of each tool session to ``build/handoff_work/run_times.txt``.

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
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - the tile's views, ``scripts/handoff_views.tcl`` for the top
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
corner's clock-to-output. They are written from ``constraints/LEVEL_flow.sdc`` without the driving cell
on the clock ports, which the model would otherwise fold into every arc, and carry no source latency.
Every data input carries a transition limit of 100 ps, because the model's setup and hold are scalars
timed at the driving cell's slew. The top's model times the tiles through their own views. The LEF is
written from the same database with its occupied layers bloated. The top's LEF has every M9 strap as a
supply pin, where the bumps land, because the top's database has supply pins only where those straps
meet the die edge.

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

Top floorplan
-------------

The die is a whole number of bumps wide and an odd number of bumps high, so the spine's centre line lies
on a bump row and all tiles see the same bumps.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Dimension
     - Derivation
     - Value
   * - width needed
     - west strip 55 + 3 column pitches of 100 + tile 90 + margin 2.16 um
     - 447.16 um
   * - die width
     - rounded up to the 50 um bump pitch
     - 450 um
   * - height needed
     - 2 x (tile 62.1 + margin 2.16) + spine 12 um
     - 140.52 um
   * - die height
     - rounded up to an odd number of bump rows (3)
     - 150 um

Tile positions are snapped to a grid of 0.108 um, the least common multiple of the site width and the
M3 pitch, so that the tile pins stay on the top's tracks in both orientations. The rows are snapped onto
the row grid towards the spine.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Tiles
     - Orientation
     - x (um)
     - y (um)
   * - 0, 2, 4, 6 (south row)
     - R0
     - 54.972 + 100.008 n
     - 7.02 to 69.12
   * - 1, 3, 5, 7 (north row)
     - MX
     - 54.972 + 100.008 n
     - 81.00 to 143.10

Column n holds tiles 2n and 2n + 1. The channels between columns are 10.008 um wide and the spine between
the rows is 11.88 um. Each tile has a 1.08 um placement halo. The west strip (x below 55 um) holds the
intake, the fill router, the collector and the reset synchronizers.

West-edge pin order
~~~~~~~~~~~~~~~~~~~

The top's functional ports are on the west edge in the order below, which is the pin order that the
fabric must match. Pins are on M4 at a pitch of 0.288 um (six M4 tracks), 0.2 um long, with a gap of
1.0 um between groups. The clocks and resets are centred on the spine's centre line (y = 75 um) and the
other groups are stacked outwards from them. Within a group the ports follow the order of the table and
the bits of a bus run from the lowest bit in the south.

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 30

   * - Group
     - Ports, south to north
     - Pins
     - y (um)
   * - 1
     - ``target_valid``, ``target_tag[9:0]``, ``target_cores[95:0]``
     - 107
     - 13.404 to 43.932
   * - 2
     - ``inv_valid``, ``inv_ready``, ``inv_data[95:0]``
     - 98
     - 45.180 to 73.116
   * - 3
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - 4
     - 74.412 to 75.276
   * - 4
     - ``fill_valid[1:0]``, ``fill_ready``, ``fill_data[127:0]``
     - 131
     - 76.572 to 114.012
   * - 5
     - ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``, ``ring_out_frame``
     - 18
     - 115.308 to 120.204
   * - 6
     - ``test_mode``, ``scan_en``, ``scan_clk0`` to ``scan_clk3``, ``scan_in[98:96]``, ``scan_out[98:96]``
     - 12
     - 121.500 to 124.668

The y positions are those of the top's detailed-route database (``build/tif_top/8_drt.odb``). The request
and fill ports flank the spine's west end, where the intake and the router feed the spine registers.

The tiles' scan ports (``scan_in[95:0]`` and ``scan_out[95:0]``) are on M3 on the die's south edge for
even tiles and its north edge for odd tiles, each at the x of the tile pin that it feeds. Bits
``12k + c`` belong to chain c of tile k.

Tile pin order
--------------

The tile's functional ports are on its north edge, which faces the spine in both rows because MX flips the
tile in y only. Pins are on M3 at a pitch of 0.432 um (twelve M3 tracks), with 1.0 um between groups, and
the 187 pins are centred on the 90 um edge. The x positions below are those of the routed tile
(``build/tif_tile/9_final.odb``).

.. list-table::
   :header-rows: 1
   :widths: 8 54 10 28

   * - Group
     - Ports, west to east
     - Pins
     - x (um)
   * - 1
     - ``hit_cores[11:0]``, ``ready``
     - 13
     - 2.817 to 8.001
   * - 2
     - ``req_valid``, ``req_data[85:0]``
     - 87
     - 9.009 to 46.161
   * - 3
     - ``clk``, ``rst``, ``scan_clk``, ``test_mode``, ``scan_en``
     - 5
     - 47.169 to 48.897
   * - 4
     - ``fill_valid``, ``fill_data[60:0]``
     - 62
     - 49.905 to 76.257
   * - 5
     - ``ring_clk``, ``ring_rst``, ``ring_in_frame``, ``ring_in_data[7:0]``, ``ring_out_frame``,
       ``ring_out_data[7:0]``
     - 20
     - 77.229 to 85.437

The spine registers sit at the spine's west end, so the returning hits and ``ready`` come first, where
their wires to the spine return register are shortest. The clocks and resets split the request and fill
buses, which puts the tile's clock roots near the middle of the edge. The ring ports are last because the
ring advances east from column to column.

The scan ports are on the south (outer) edge on M3. Chain c is centred at x = 7.5 c + 3.75 um, with
``scan_in[c]`` 0.5 um west of the centre and ``scan_out[c]`` 0.5 um east of it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 14 26

   * - Clock
     - Period
     - Rising edge
     - Mode
     - Domain
   * - ``clk``
     - 888.889 ps
     - 0
     - functional
     - requests, fills, tables
   * - ``ring_clk``
     - 4 ns
     - 0, asynchronous to ``clk``
     - functional
     - configuration ring
   * - ``scan_clk0`` to ``scan_clk3``
     - 5 ns
     - n x 1.25 ns for ``scan_clk<n>``
     - shift
     - scan chains

Each partition has one clock mux per domain. In shift mode (``test_mode`` = 1) the clk domain and the
ring domain of a partition both take its scan clock. The top shifts on ``scan_clk0``. Each tile's
``scan_clk`` port is driven from the phase of its pair, which is also its column.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Phase
     - Rises at
     - Tiles
     - Top chains
   * - ``scan_clk0``
     - 0
     - 0, 1
     - 96 to 98
   * - ``scan_clk1``
     - 1.25 ns
     - 2, 3
     -
   * - ``scan_clk2``
     - 2.5 ns
     - 4, 5
     -
   * - ``scan_clk3``
     - 3.75 ns
     - 6, 7
     -

Both modes are timed with 25 ps setup and 10 ps hold uncertainty and derates of 5% early and late on cell
and net delays. The only clock-domain crossings are the tile's configuration and status handshakes between
``clk`` and ``ring_clk`` and the top's two reset synchronizers.

Resets
------

``rst_n`` (clk domain) and ``ring_rst_n`` (ring domain) are asynchronous and active low at the top's
pins. The top synchronizes each in its domain with two flops and one more register, which drives the
tiles and the top's logic with equal latency. No flop has an asynchronous reset. The chip's reset
controller must follow these rules, which are specified in full in the
:ref:`Interface specification, section Resets <interface-resets>`.

- ``rst_n`` is held low for at least 8 ``clk`` cycles, and ``ring_rst_n`` for at least 8 ``ring_clk``
  cycles.
- Each clock runs while its reset is low. ``ring_clk`` must also run after a clk reset, because the
  tiles reload their configuration through the ring side before ``inv_ready`` and ``fill_ready`` rise.
- At power-up, when both resets are asserted together, ``rst_n`` stays low until ``ring_rst_n`` has been
  low for at least 8 ``ring_clk`` cycles (32 ns).
- After shift mode both resets are applied, at their minimum lengths, before any transfer.

After a clk reset ``inv_ready`` and ``fill_ready`` stay low until the tiles have reloaded their
configuration, within the bound that the Interface specification gives. A ring reset alone leaves both
readies unaffected.

Supply
------

Bumps
~~~~~

Supply enters from bumps on a 50 um grid at (25 + 50 i, 25 + 50 j) um, with VDD where i + j is even and
VSS where it is odd. The top is covered by 9 x 3 bumps, 14 of VDD and 13 of VSS. The spine's centre line
(y = 75 um) is on a bump row and the column pitch is two bump pitches, so each tile sees a VSS bump 20 um
and a VDD bump 70 um from its west edge, both 44 um from its spine edge.

The top's M8 and M9 straps run in VDD and VSS pairs centred on every bump row and column, so a 16 um pad
covers straps of its own net wherever it lands. For IR analysis each bump is modelled as four feed points
on each M9 strap under its pad, 112 for VDD and 104 for VSS (``build/tif_top/power_sources.toml``,
written by ``flow/tif_top/bumps.tcl`` from the top's power grid).

Grid layers
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 16 44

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
     - VDD and VSS pairs, spaced to leave tracks for the request bus
   * - tile
     - M6
     - 0.288
     - 5.4
     - straps that are the tile's supply pins (11 per net)
   * - top
     - M1, M2
     - 0.018
     - 0.54
     - followpins in the west strip and the channels
   * - top
     - M5
     - 0.12
     - 5.4
     - straps in the west strip and the channels
   * - top
     - M6
     - 0.288
     - 10.8
     - straps in the west strip and the channels
   * - top
     - M7
     - 0.544
     - 10.8
     - straps over the whole die, landing on the tiles' M6 pins
   * - top
     - M8, M9
     - 1.6
     - 10
     - VDD and VSS pairs under the bumps, power only

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Level
     - Signals
     - Clocks
     - Power only
   * - tile
     - M2 to M5
     - M4 and M5
     - M6
   * - top
     - M2 to M7
     - M4 to M7
     - M8 and M9

IR drop budget
~~~~~~~~~~~~~~

The static limit of 3% per rail is shared between the levels, because their drops add. The tile takes
1.0% and the top 2.0%. Functional drop is measured at 1.25 times the power virus (back-to-back
invalidations against full tables, with two fills every cycle), and static drop is linear in current, so
the limits held at the virus itself are 0.8% and 1.6%. Shift mode is held to the same figures.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 20 20 22

   * - Level, workload
     - Share
     - Limit at the workload
     - VDD measured
     - VSS measured
     - Run
   * - tile, power virus
     - 1.0%
     - 0.8%
     - 0.469% (3.28 mV)
     - 0.538% (3.77 mV)
     - release, ``test=virus``, supplies ideal at the M6 pins
   * - tile, shift
     - 1.0%
     - 0.8%
     - 0.150% (1.05 mV)
     - 0.162% (1.14 mV)
     - release, ``test=shift``, supplies ideal at the M6 pins
   * - top, power virus
     - 2.0%
     - 1.6%
     - 0.649% (4.54 mV)
     - 0.909% (6.36 mV)
     - release, ``test=virus``, each tile at its own run's 4.38 mW, fed at the bumps
   * - top, shift
     - 2.0%
     - 1.6%
     - 0.819% (5.73 mV)
     - 0.759% (5.31 mV)
     - release, ``test=shift``, each tile at its own shift run's 5.90 mW, fed at the bumps

The figures are from the release run (run record Release run), in ``build/signoff/LEVEL/ir/`` and
``build/signoff/LEVEL_shift/ir/``. The tile's drop and the top's drop add, at most 1.45% at the virus
(1.81% at 1.25 times) and 0.98% in shift.

Port timing
-----------

Budgets are the external share of the period and count from the mean clock arrival at the port
registers. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs loaded with 5 fF. The
figures below are those of ``signoff/tif_top.limits.toml`` and the SDC files.

.. list-table::
   :header-rows: 1
   :widths: 38 14 14 16 18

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
     - 100 ps
     -
     - ``clk``
     - functional
   * - ``scan_out`` of chains that end on clk flops
     -
     - 445 ps
     - ``clk``
     - functional
   * - ``scan_out[12k+11]`` and ``scan_out[98]``
     -
     - 1.8 ns
     - ``ring_clk``
     - functional
   * - ``scan_in``, ``scan_out``
     - 2.5 ns
     - 2.5 ns
     - phase of the chain
     - shift
   * - other ports
     - 2.5 ns
     - 2.5 ns
     - ``scan_clk0``
     - shift
   * - ``rst_n``, ``ring_rst_n``
     - 888.889 ps, no hold check
     -
     -
     - both

The functional budget on ``scan_in`` is short because the scan inputs reach only SI pins in that mode, and
it counts from the ``clk`` pin rather than from the registers. It leaves room for the hold delay cells
that the top places ahead of the scan inputs of tile pairs 1 to 3. The last chain of each tile and the
top's chain 98 end on ring flops, so their ``scan_out`` is timed on ``ring_clk``. ``test_mode`` and
``scan_en`` are static and held by case analysis in both sign-off modes.

The tile's budgets give it half of the clk period at its clk ports (444.444 ps on ``req_*``,
``fill_*``, ``rst``, ``hit_cores``, ``ready`` and, in functional mode, ``scan_in`` and the ``scan_out``
of chains 0 to 10), and the spine hop takes the other half at the top. The tile's ring ports have 2 ns,
and all tile ports have 2.5 ns in shift mode.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 26 38

   * - File
     - Mode
     - Clocks
     - Case analysis
   * - ``tif_top_func.sdc``
     - functional
     - ``clk``, ``ring_clk``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``scan_clk0`` to ``scan_clk3`` = 0
   * - ``tif_top_shift.sdc``
     - shift
     - ``scan_clk0`` to ``scan_clk3``
     - ``test_mode`` = 1, ``scan_en`` = 1, ``clk`` = 0, ``ring_clk`` = 0
   * - ``tif_tile_func.sdc``
     - functional
     - ``clk``, ``ring_clk``
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``tif_tile_shift.sdc``
     - shift
     - ``scan_clk``
     - ``test_mode`` = 1, ``scan_en`` = 1

The top holds the stopped clocks at 0 because they reach the tiles' clock pins directly, and the tiles'
views cannot show the clock muxes inside the tiles. The files ``tif_top_flow.sdc`` and ``tif_tile_flow.sdc``
are for implementation only. They define all clocks at once in logically exclusive groups and leave
``test_mode`` and ``scan_en`` free, so that repair sees the shift paths through the clock gates.

The sign-off files carry these exceptions, each with its reason written beside it.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Exception
     - Files
     - Reason
   * - ``set_max_delay 888.889`` from ``rst_n`` and ``ring_rst_n``, no hold check
     - top, both modes
     - asynchronous resets into their synchronizers
   * - ``set_max_delay 888.889 -ignore_clock_latency`` between ``clk`` and ``ring_clk``, no hold check
     - tile functional
     - synchronized toggles with held data
   * - the same from ``clk`` to ``ring_clk`` only
     - top functional
     - the step of chain 98 through its lockup latch to ring flops

All SDC files source ``/opt/signoff/sdc.tcl`` for the procedure ``at_mean_arrival``, which gives the
``-clock`` argument of the port delays and, once the clock tree is built, the reference pin at the mean
arrival. A tool that reads the files elsewhere needs an equivalent procedure, or the hand-off SDC files,
which source nothing. The top's files count the tile's chains from the pins of ``u_tile_0``, so they are
read with the tile instances in the netlist.

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - Level
     - Chains
     - Flops
     - Flops per chain
     - Lockup latches
     - Ports
   * - tile
     - 12
     - 3,297
     - 274 to 275
     - 1, on chain 11
     - ``scan_in[11:0]``, ``scan_out[11:0]``
   * - top
     - 3
     - 853
     - 283 to 286
     - 1, on chain 98
     - ``scan_in[98:96]``, ``scan_out[98:96]``

The counts are ``TILE_SCAN_CHAINS`` and ``TOP_SCAN_CHAINS`` of ``tif_pkg``, 99 chains in all. The lengths
lie between 274 and 286 flops over the whole design, 4.4% apart against the limit of 5%, and no chain
exceeds 400. Each chain stays within one partition and one phase. A lockup latch (``DLLx1_ASAP7_75t_L``)
is placed where a chain passes from the clk tree to the ring tree, which happens on the last chain of each
level. The chains are stitched by location after global placement, so the flop order follows the
placement. The figures are from the placement reports ``build/tif_tile/reports/scan_chains.txt`` and
``build/tif_top/reports/scan_chains.txt``, and the order of each run is in
``build/LEVEL/scan_chains.txt``.

The scan clocks of tile pairs 1 to 3 reach the tiles up to 330 ps after the pins, so scan data from the
edge would be early at those tiles. The top places chains of ``HB4xp67_ASAP7_75t_L`` delay cells ahead of
the tiles' ``scan_in`` pins, sized from the hold slack at SS and FF (``flow/tif_top/scan_hold.tcl``,
report ``build/tif_top/reports/6_scan_hold.txt``).

Own checks
----------

``signoff`` judges each level on its own. The project's scripts cover what it does not measure, and
``make signoff`` runs them on the final databases after the sign-off runs. Each one fails on a missing
input, and each has a case on which it was seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check (make target)
     - What it judges
     - Failing case
   * - ``check-flat-timing``
     - The routed top with its eight tiles in place, one OpenSTA session for each mode and corner (SS, TT,
       FF). Each session reads both netlists, the top's SPEF and the tile's SPEF once for each instance
       under its path, the corner's LVT and SLVT Liberty and the mode's SDC (``tif_top_flat_func.sdc``
       adds the tiles' own ring_clk to clk crossings). ``flat_timing`` passes when no path between
       registers has negative setup or hold slack, the tiles' internal paths included. Port paths are
       listed and left to the top's sign-off run, whose budgets count from the top's own registers.
       ``port_skew`` finds by tracing every register on a path through a tile pin and passes when each
       one's clock insertion delay lies within 5% of the period of its clock's mean. Clock gates' enable
       and test pins are left free, because OpenSTA passes no rising edge through a gate that
       ``test_mode`` holds open.
     - ``check-flat-timing-fault``: 445 ps of setup uncertainty on clk, and 150 ps on the net into
       ``u_tile_3/clk``
   * - ``check-layout-LEVEL`` (``scripts/check_floorplan.tcl``)
     - Utilization of the routed level (cells and taps over the free core, at most 58%), SLVT share of the
       logic cells (at most 25%), the tile's aspect ratio, pin sides and routing layers (tile signals to
       M5, top signals to M7), tile orientation, column pitch, channel widths (at most 12 um), keep-outs,
       the west pin order, every flop scanned, and chain lengths (at most 400 flops, within 5% over both
       levels)
     - ``check-floorplan-moved`` in CI: a moved pin, a pin on M7, a moved tile and a third of the cells
       swapped to SLVT
   * - ``check-four-state``
     - Icarus simulation of a level's RTL or netlist from the unknown state of every flop at power-up, in
       which no control output is unknown after reset
     - ``check-four-state-fault`` in CI: a configuration shadow whose ready has no reset
   * - ``check-scan-shift``
     - Shifts a pattern through every chain of a level's netlist in shift mode and checks it at the
       ``scan_out`` ports
     - ``check-scan-shift-fault``: one flop's SI moved back by one place

Status
------

The design is not signed off. The results of the last ``make signoff`` run at each level, against every
target, are in the README's table of targets, the open items with their figures in ``signoff/pending``,
and the run records in ``runs/``.
