Design review
=============

The plan was reviewed against the requirements before design work, independently of its writing. The
review worked concrete cases through it and reported only faults that it could show with a failing case.
Rows R1 to R9 are those faults. A second review of the revised plan found the cases S1 to S4 by reading
alone, and nothing was run for it. A first floorplan change at RTL freeze (tile 94 x 62.37 um) was
reviewed by reading the requirements and the specification alone, and rows T1 to T4 are its findings.
That outline was not taken, so T1 and T4 stand only as the record of it. The first full pass was then
read against the requirements, and rows R10 to R16 are its faults. The floorplan that fixed them (tile
90 x 65.61 um, every pin on its edge) was reviewed once more by reading the requirements and the
specification alone, and rows T5 to T10 are its findings. Release 1.0 was then read against the
requirements, and rows R17 to R20 are its faults. Every fix below is part of the specification.
Results are those of the runs named: the bench and sign-off checks of the release run (run record
Release run), the protocol models (``make model``) at commit 0cc4185.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the spine registers at the middle of the spine, every bus runs out and back west of them. At
       x = 240 um the spine then carries about 608 wires, where the 12 um channel has about 700
       horizontal tracks on M2, M4 and M6, so the top cannot route.
     - high
     - The spine registers sit at the spine's west end and every bus runs one way, about 345 wires. A
       400 um hop takes about 215 ps at SS with repeaters every 100 um.
     - Top placement and global route with the tile's abstract, with the overflow and the slack of the
       spine paths recorded as a run. Passes: no overflow, at most 375 nets against 741 tracks (run record
       Top placement and global route on the placed tile's abstract), and the routed top passes sign-off
       with +44.4 ps of setup at SS (run record Release run).
   * - R2
     - Core 5's fill is accepted at cycle 100 and core 5 flushes at cycle 110. Its walk, still in flight,
       reads the old page table entry at cycle 120 and caches it. A later invalidation of that page finds
       no entry of core 5, which keeps a stale translation.
     - high
     - The system contract lets a core flush only with its TLBs empty and no walk in flight.
     - Message model, run ``message_flush_during_walk`` fails on the stale translation as it must, and
       the full model passes (``make model``).
   * - R3
     - A clk reset alone clears every table while the cores keep their TLBs. A request in the first cycle
       after the reset misses core 5, whose fill came before the reset.
     - high
     - Entry 0 of every core leaves reset matching every request, until the core's next flush. Requests
       and fills in flight are dropped.
     - ``test=resets`` (passes). Reference model case ``clk_reset_drops_in_flight_and_keeps_ring``
       (passes).
   * - R4
     - A same-tile pair at cycle 0 holds request R in cycle 1, while a flush of core 30 transferred with R
       goes ahead and clears core 30 before R reads the table. R misses core 30, against the stated order.
     - medium
     - Requests and fills leave in transfer order, a request ahead of the fills of its own cycle.
     - ``test=ordering`` (passes) and the pipeline model, whose run without the ordering rule fails as it
       must (``make model``).
   * - R5
     - After two writes the configuration toggle is back at 0, so after a clk reset alone the clk side
       never reloads. Core 29 then runs unforced while the read-back shows it forced. After three writes
       it reloads.
     - medium
     - The clk side asks for a reload as its reset ends and keeps ``ready`` low until the first load. The
       ring side flips the toggle as its own reset ends. Status crosses back the same way.
     - ``test=resets``, after one, two and three writes with each domain reset alone (passes).
   * - R6
     - A ring node that ignores frames during the clk reset needs a crossing that the plan does not list.
       Nodes that resolve that reset in different ring cycles count hops differently, so tile 7 takes a
       write meant for tile 5.
     - medium
     - Ring nodes use only the ring reset, which reaches every node in the same ring cycle. The clk reset
       never touches the ring.
     - ``signoff`` crossings at the tile (passes), and ``test=resets`` writing tile 5
       around a clk reset (passes).
   * - R7
     - Ten cycles of both lanes on tile 3 leave a backlog of fills that rated two-fill traffic never
       drains. Every later request waits behind it and takes 11 to 12 cycles.
     - medium
     - Ready is low in the cycle after a same-tile pair, so no more than one fill is ever held (extended
       by S3).
     - ``test=ordering`` with same-tile bursts followed by rated traffic, and the ``test=virus`` figures
       (both pass, latency 9 cycles, 1000 invalidations and 2000 fills per 1000 cycles).
   * - R8
     - A fill of granule 2 (64 KB) with size 0 and base 0x10 is stored as one 4 KB page. A request for
       page 0x13, inside the same 64 KB translation, misses the core.
     - medium
     - A size below the granule's own page is raised to it (2 for granule 1, 4 for granules 2 and 3).
     - ``test=directed`` (passes). Reference model case ``granule_size_raise`` (passes).
   * - R9
     - A global translation reported under context 5 is missed by a range invalidation issued under
       context 9, because a fill has no bit for a global translation.
     - medium
     - Context 4095 means every context, in fills and in requests.
     - ``test=directed`` (passes) and the message model run ``message_global_own_context``, which fails
       as it must. Reference model case ``context_4095_fill``
       (passes).
   * - S1
     - A request with context 4095 is meant for every context, but the match rule compared contexts for
       equality unless the entry was all-contexts. An entry of context 7 then never matched it, and the
       core kept its translation.
     - high
     - An entry also matches when the request's context is 4095.
     - ``test=directed`` (passes). Reference model case ``context_4095_request`` (passes).
   * - S2
     - The size of a translation, and whether it is global, is known only after the walk, but the fill is
       sent before it. A core that reports a 4 KB page and then caches a larger or global leaf is missed
       by a later invalidation of another page of that leaf.
     - high
     - The system contract asks for a corrected fill for a larger or global leaf, and for a repeated walk
       once it is accepted, before the translation is cached.
     - Message model with two page sizes, runs ``message_no_corrected_fill`` and
       ``message_no_repeated_walk`` fail as they must (``make model``).
   * - S3
     - With only ``fill_ready`` low after a same-tile pair, a request taken in that cycle must wait a
       cycle behind the held fill to keep the order. Continuous requests with a same-tile pair at every
       opportunity then pile up, and the latency passes 10 cycles.
     - medium
     - ``inv_ready`` is low together with ``fill_ready`` in that cycle, so requests never wait.
     - ``test=ordering`` with continuous requests and pairs at every opportunity, and the pipeline model,
       ``make model``, where run ``pipeline_fill_ready_only_latency`` breaks the latency bound as it
       must and the fixed rule passes. ``test=ordering`` (passes).
   * - S4
     - A core flushes and then reports a new translation. If the flush is delayed between the core and the
       fill port, it arrives after the fill and erases it, and the core keeps a translation that no entry
       covers.
     - high
     - The system contract forbids a fill after a flush until the flush has been accepted.
     - Message model with reordered messages, run ``message_fill_behind_flush`` fails as it must
       (``make model``).
   * - T1
     - The revised outline (94 x 62.37 um) holds 3,207 um2 at 58%, and the largest routed tile measured
       3,205 um2. Hold fixing or an ECO of a few dozen cells then passes the target.
     - medium
     - Not taken yet. Two more rows (62.91 um) would hold 3,235 um2, but leave strips of 3.4 um at the
       die edge, between those that failed (1.9 um) and passed (3.9 um), and were not tried. The routed
       area is measured on every run, and the layout check fails above 58%.
     - ``check-layout-tif_tile`` on the routed tile, once the wider tile is routed (not yet).
   * - T2
     - The plan's budgets still named four entries a core. Four entries add about 700 flops and 250 um2,
       62.6% of the core.
     - medium
     - ``ENTRIES`` stays 3, as the first synthesis chose, and the budgets say so.
     - Specification, Budgets.
   * - T3
     - The reason given for rejecting taller tiles, strips under 3 um, did not match the tiles' own
       figures, and the passing strip had no stated limit.
     - low
     - The specification gives the measured strips between the core edge and the tiles' grid halo:
       1.6 to 1.9 um failed, 3.9 and 4.2 um passed.
     - Run record Tile outline at RTL freeze, and the top's power grid stage in every run.
   * - T4
     - Bump offsets, the tile's spine edge length and the outline's status would be stale in the
       specification with the wider tile (20 and 70 um, 90 um, provisional).
     - low
     - 24 and 74 um, 94 um and the outline's status go into the specification with the wider tile.
     - Specification, Floorplan (with the wider tile, not yet).
   * - R10
     - The top's ``scan_in`` and ``scan_out`` (99 bits each) sat on the die's north and south edges and
       each tile's on its outer edge, so integration would have had to bring 192 scan nets to two more
       sides. The top's buffers along those edges were also what stopped a taller tile (DPL-0036 on 44
       scan port buffers, PDN-0179 in the edge strips).
     - high
     - Every top port is on the west edge in one order, scan included, and every tile pin on the spine
       edge, each scan pair above its own chain's stripe. The chains start and end near their pins, and
       nothing of the top lies along the die's north and south edges.
     - The layout check of both levels (pin sides, spine order, west order, edge strips), which fails on
       one moved scan pin (``check-floorplan-moved``). Global route of the placed top: at most 383 nets
       across the spine, against 375 in the first pass (run record Closure at RTL freeze). Passes on
       both final databases.
   * - R11
     - The routed tile was at 60.9% against 58%, and the top's 55 um west strip held about 1,200 um2 of
       cells in 8,250 um2.
     - high
     - Tile 90 x 65.61 um (5,905 um2), whose routed cells and taps take 57.0% of its core, and a 24 um
       west strip, for a 416.16 x 150 um die (62,424 um2). The die-area goals are in the limits.
     - ``signoff`` goals at both levels, the own utilization and channel checks: tile 57.0% and
       5,904.9 um2, top 62,424 um2, channels 10.008 and 11.88 um (pass).
   * - R12
     - Flat timing reported port paths without judging them, and one read -10.3 ps in shift at FF
       (``ring_out_frame``), with no pending row.
     - medium
     - Flat timing judges every port path against the mode's budgets (``port_paths``). The cause was that
       the top's own sign-off counts shift budgets from the top's registers, which took scan_clk0 about
       80 ps before the tiles of pair 0 in the first pass (run record Closure at RTL freeze), so the
       top's flow now repairs the hold of its shift outputs and own chains against 85 ps more.
     - ``make check-flat-timing`` at every mode and corner, and its case on an output budget that no
       path meets (``check-flat-timing-fault``). Flat timing counts the budgets from a register near
       the mean over both levels, some 54 ps after the top's own reference at SS, and the release run
       of commit 4d85001 missed four fill port paths at SS by up to 34.2 ps, two of them through hold
       buffers of the global-route stage that the routed clocks no longer needed. The routed ECO now
       asks of every invalidation and fill input path in the top alone the lead of flat timing's
       reference register, found on its own netlist, and 10 ps more, removing such hold buffers where
       hold allows and putting the rest of the path on SLVT (run record Port paths of the routed top).
       In release 1.0.1 every port path passes in both modes at SS, TT and FF (worst +0.1 ps at SS).
   * - R13
     - Ten ``lane_target`` registers of the top sat 54.7 ps from the mean arrival of the registers across
       the tile pins at SS (44.4 ps allowed), because a clock-leaf step after the tree moved them
       behind new buffers.
     - medium
     - The clock-leaf step is gone. The tiles' clk pins get a tree of their own along the spine, an
       H-tree of equal branches, and delay buffers at the root balance the top's registers against the
       tiles' insertion delay from their views.
     - The own port-register balance (``port_skew``) at SS, TT and FF in flat timing, and ``signoff``'s
       port skew and clock-pin slew at each level. The tree builder clusters no net of fewer than 200
       sinks, so the register tree's branches take at most 0.8 of a region's sinks, and no register leaf
       spans 40 um; the balance between the sides is struck again on global-route parasitics, where they
       read 60 ps apart from their estimates. Each clock gate's branch still moved by its own amount once
       routed (in the release run of commit b570d39 the top's port registers took clk from 559.1 to 691.0
       ps at SS, and 170 of 1,939 lay outside the window), so the routed ECO balances clk and ring_clk
       once more on the extracted wires, with delay buffers ahead of the clock inputs whose registers are
       early (run record Top register tree). In release 1.0.1 flat timing puts every port register
       within the window at SS, TT and FF (worst +40.1, +32.2 and +27.5 ps), and ``signoff`` passes at
       both levels (clock-pin slew 32.7 ps at TT).
   * - R14
     - The shipped SDC sourced the sign-off tool's helper for its port budgets, and the top had no LEF
       or Liberty view.
     - medium
     - The hand-off SDC is written out by ``write_sdc`` for each level, mode and corner, and the top
       gets its own LEF and Liberty at SS, TT and FF.
     - ``make handoff`` and ``check-handoff-sdc`` on the release run's databases (338 s): every port
       slack read back alone, at every level, mode and corner, equals the sign-off's within 0.001 ps.
   * - R15
     - The plan gave the top as about 15,000 cells against 2,967 synthesized, and the intake queue as
       one register, with no reason for either.
     - low
     - The specification gives the measured size, what the top contains, and the intake's depth with
       its reason.
     - Specification, Levels.
   * - R16
     - The release used a tile database of an older commit, ``make signoff`` never ran as one command,
       and the release run had no lock to compare.
     - low
     - One ``make signoff`` from a clean checkout of the release commit, with the lock beside it.
     - Run record Release run: ``make signoff`` ran as one command from a clean clone of commit
       01aa987 with the lock compared, and every step passed (2 h 8 min). Both levels give SIGNOFF
       PASS and every own check passes. Of the runs before it, that of commit 4d85001 failed flat
       timing's port paths (run record Release run of commit 4d85001), that of commit b570d39 had its
       summary file cut off by a command meant for another run (run record Release run of commit
       b570d39), and the first, of commit 5841c60, could not read the top's netlist (run record
       Release run of commit 5841c60).
   * - R17
     - Chip integration times the chip through the Liberty views, which read up to 34.5 ps (tile, setup
       on the ring hops between tiles) and 76.4 ps (top, setup on ``scan_in``) more slack than flat
       timing of the release 1.0 layout, because ``write_timing_model`` leaves the 5% derates out.
     - high
     - Every check value of both views gets the difference that the derates make, as a table over the
       input edge; the tile is timed from the edge of the top's column buffers and the FF views take the
       earliest clock-to-output paths (run record Liberty views against the release 1.0 layout). The
       view check fails above 5 ps of optimism and 20 ps of pessimism on clk paths, and runs in
       ``make handoff``.
     - ``make check-view-agreement`` failed all eight verdicts on the release 1.0 views (tile +34.5 ps,
       top +76.4 ps). On the views of release 1.0.1 it passes all eight, every group within
       +3.1 ps, and the case with 10 ps less setup fails as it must (run record Release run).
       Run at the other pairs of check and corner on the same databases, the single views read up
       to 26.7 ps too much hold slack at SS and 20.7 ps too much setup slack at FF, at outputs whose
       clock-to-output a view carries once. The hand-off now has an early and a late view at each
       corner, the top's views are written with no driving cell on their ports (7.1 ps at the top's
       ``scan_in[17]``), and the check compares setup and hold at SS, TT and FF: all 24 verdicts
       pass, the tile's views within +4.8 ps and the top's within +1.7 ps (run record Liberty views
       against the release 1.0 layout).
   * - R18
     - The tile's bench ran its ratio-locked crossing cases with ring_clk at 5.33 ns (six clk periods),
       slower than the specified 4 ns, so a crossing fault seen only when a toggle falls within fewer
       clk cycles would pass.
     - medium
     - The configuration and reset cases also run with ring_clk at 3.992 ns, drifting against clk and
       reaching all 111 clk phases of 8 ps, and locked 9:2 at 3.996 ns. Both are faster than 4.5 clk
       periods where the 4 ns runs are slower, so two ring periods in a row can hold four clk edges each.
     - The tile bench's eleven runs, all passing (``signoff run signoff/tif_tile.toml``, coverage group,
       and the release run); the broken shadow of ``check-tile-bench-fault`` still fails every reset run.
   * - R19
     - The placed pictures in ``runs/`` were of the first floorplan, and the routed top's picture showed
       the west strip and the spine solid black.
     - low
     - ``make pictures`` draws both levels placed and routed from the final databases, with the top's own
       cells coloured by kind over thin wires and a close view of the west end
       (``scripts/layout_picture.py``).
     - The pictures in ``runs/`` of release 1.0.1 (run record Release run).
   * - R20
     - Margins that a rebuild can lose with no design change: the port-register balance was 42.0 of
       44.4 ps at FF after an ECO that read the arrivals once, the top's clock-pin slew 58.6 of 60 ps at
       TT, and the port-path ECO asked a fixed 65 ps taken from an older run.
     - medium
     - The routed ECO reads the balance again after each reroute until it adds no buffer; the port-path
       step takes its lead from flat timing's reference register on its own netlist; the tree stage
       splits register leaves of more than 12 sinks or 20 um and buffers the tiles' ring_clk and
       scan_clk pins and the west clock ports.
     - Release 1.0.1 (run records Top on the corrected tile views and Release run). The second reading
       of the balance added no buffer; the port-path lead was 14.4 ps; the clock-pin slew is 32.7 ps at
       TT. ``signoff``'s port skew is 28.4, 18.4 and 12.7 ps at SS, TT and FF, and flat timing's window
       holds with +40.1 ps at SS. The clean run of commit 22d50d7 missed setup by 21.8 ps on the hops
       from the delayed ``lane_target`` registers into the tiles, which the port-path step of commit
       cb17d2c now repairs; the clean run of commit 0eabdaa, with that design and flow, passed every step
       of ``make signoff`` from an empty build folder. The top's worst setup is +4.6 ps, and the flat
       margins of 0.1 ps (port path) and 4.3 ps (window) at SS are not large.
   * - T5
     - The spine has 741 horizontal tracks in 11.88 um, fewer where the spine's cells use M2, and at
       least 465 nets must cross x = 69 um once the scan chains run along it.
     - high
     - The tile's M6 holds only its grid, so its view leaves M6 open between the supply straps and the
       top's horizontal wires may pass over the tile rows. Global route of the top on the placed tile's
       view had overflowed 911 times at the spine's west end with M6 closed.
     - Top global route in every run: no overflow (run record Closure at RTL freeze).
   * - T6
     - The die ends 41 um east of the last bump column, so tiles 6 and 7 are fed from one side only on
       M8, and their drop can exceed the other columns'.
     - medium
     - None in the floorplan: the die cannot grow past 426.7 um within the area goal. The top's static IR
       is taken over every tile with the tiles as sources.
     - ``signoff`` IR of the top in both workloads (release run).
   * - T7
     - The specification named no path from the top's own M5 and M6 straps to M8.
     - medium
     - The top's M7 straps run every 10.8 um over the whole core, the west strip and spine included; the
       specification now says so.
     - ``signoff`` grid check of the top.
   * - T8
     - The west strip was given as x below 24 um, while tile 0 starts at 23.976 um.
     - low
     - The strip ends at the first column, and its rows at the tiles' 1.08 um halo.
     - Layout check, keep-outs.
   * - T9
     - The new outline gives 57.5% at the first tile's area, not 58%, and the area table still counted
       four entries a core.
     - low
     - 57.5% is kept, because one row fewer leaves less margin than repair varies between runs, and the
       table gives the measured area at three entries.
     - Specification, Tile area; ``check-layout-tif_tile``.
   * - T10
     - 211 pins at 0.36 um with 1 um group gaps need more than the 78 um given, and scan pairs with gaps
       of their own would not fit.
     - low
     - The scan pairs sit inside the other groups without gaps, and the room is given as about 83 um.
     - Specification, Pins; the tile's pin order check.

The review also noted three risks without a failing case. The merge loop was estimated at about
900 ps at SS against 864 ps available, and since it is a recurrence the spare latency cycle cannot help,
so its slack is reported at placement and the loop is restructured if it misses. Utilization measured on
the synthesized netlist understates the routed figure by 15 to 30%, so utilization is defined on the
routed design. With ``test_mode`` held at 1 in the flow's own SDC the clock gates pass no edge in OpenSTA
and the gated flops get no shift hold repair, so the flow's SDC leaves ``test_mode`` and ``scan_en`` free.
