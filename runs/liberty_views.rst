Liberty views against the release 1.0 layout
============================================

``make check-view-agreement`` on the databases of the release run of commit 01aa987, with the limits
that it now applies (at most 5 ps more slack than flat timing on any compared path, at most 20 ps less
on the clk paths), failed all eight verdicts in 586 s::

    FAIL view tif_tile func setup SS: largest difference +34.5 ps (u_tile_3 ring_out, u_tile_3/u_node.ring_out_frame_reg/QN -> u_tile_4/u_node.force_cores[3]_reg/D), 50 of 80 tile pin groups over +5.0 ps
    FAIL view tif_top func setup SS: largest difference +75.5 ps (scan_in, scan_in[72] -> u_tile_6/u_request.request[52]_reg/SI), 6 of 10 port groups over +5.0 ps
    FAIL view tif_tile func hold FF: largest difference +20.2 ps (u_tile_5 ring_out, u_tile_5/u_node.ring_out_data[6]_reg/QN -> u_tile_6/u_node.command_address[6]_reg/D), 71 of 80 tile pin groups over +5.0 ps
    FAIL view agreement: 8 of 8 verdicts fail, limits +5.0 ps and -20.0 ps on clk paths

The views were then written again from the same tile and top databases, one cause at a time, and each
was compared with the flat sessions of that run, which read the same netlists, SPEF and constraints.

Causes and fixes
----------------

``write_timing_model`` moves the derating factors aside while it times the block (OpenSTA's
``MakeTimingModel::saveSdc``), so every setup and hold value of both views was that of a nominal path.
The clock-to-output arcs are delays, which the level above derates itself, and read within 3 ps of flat
timing throughout. ``flow/model_checks.tcl`` now measures, for every input, clock, edge and check, the
worst slack with the derates on and off, and adds the difference to the value. That took the tile's
largest optimism from +34.5 to +14.2 ps.

The tile's model was timed from an ideal edge at its clock pins, where the top's column buffers give
21 to 23 ps at SS and the builder's own ring_clk tree gave up to 99 ps. The model is now timed from 22,
16 and 13 ps at SS, TT and FF, and its clock pins carry a transition limit (35, 28 and 22 ps), which the
top's tree must meet. The tile's outputs then read within 0.7 ps of flat timing in setup.

The model keeps only the latest clock-to-output path, and without derates the tile's earliest path to
``hit_cores[11]`` is 8.2 ps earlier at FF, so the fast view read up to 6.7 ps too much hold slack at its
outputs in functional mode and 11.4 ps in shift. The FF views now carry the earliest paths. The SS and TT views keep the latest ones.

Each check was a single value at the SDC's driving cell, whose edge is about 13 ps, and the top drove
``u_tile_6``'s fill inputs with up to 70 ps. With a 60 ps edge at ``fill_data[5]`` the tile's own setup
slack falls by 15.5 ps at SS. Each check is now a table over the input edge (5, 20, 50 and 100 ps, the
last being the inputs' limit), measured with the edge set on the tile's input pins.

The top's view took the same derates and tables, and was timed from the edge that the sign-off's port
driver gives its clock ports (15, 10 and 8 ps at SS, TT and FF).

.. list-table:: Largest optimism (ps), functional and shift mode, on the release 1.0 layout
   :header-rows: 1

   * - Views
     - Tile, setup at SS
     - Tile, hold at FF
     - Top, setup at SS
     - Top, hold at FF
   * - release 1.0
     - +34.5, +33.9
     - +20.2, +19.0
     - +75.5, +76.4
     - +29.2, +25.3
   * - derates on the checks
     - +13.8, +12.8
     - +14.2, +9.0
     - 
     - 
   * - tile clock edge
     - +11.8, +13.9
     - +14.0, +11.4
     - 
     - 
   * - earliest outputs in the FF views
     - +11.8, +13.9
     - +7.7, +3.0
     - +4.4, +7.4
     - +4.4, +5.4
   * - tables over the input edge, top clock edge
     - +9.8, +6.2
     - +9.4, +4.9
     - +5.6, +2.6
     - +4.6, +3.8

The top's view was written only at the last two steps. The largest pessimism on the clk paths in the last
row is 7.0 ps (the top's ``scan_in``).

What is left on this layout
---------------------------

Every difference over 5 ps in the last row is on a ring_clk path: the ring hops out of ``u_tile_3`` and
``u_tile_7`` (setup), ``ring_rst`` into ``u_tile_6`` and ``u_tile_7`` (hold) and the top's ``ring_rst_n``
(+5.6 ps). On this layout the builder drove the tiles' ring_clk pins with 80 to 99 ps edges from up to
107 um away, against the 22 ps that the view is timed from, and the top's ring_clk port drove 112 um of
wire to its first buffer (182 ps at SS). Those are faults of the top's clock trees, not of the
views, and the top of release 1.0.1 gives each tile column's ring_clk and scan_clk pins and each west
clock port a buffer of its own. On the layout of release 1.0.1 every view reads within +3.1 ps of flat
timing, and the check passes all eight verdicts (run record Release run).

The tile's views take 50 to 70 s per corner to write, against 25 to 30 s before, and the top's 15 s
more. Nothing in this section was run at TT, where the views are written the same way; the next section was.

Every corner on the release 1.0.1 layout
----------------------------------------

The view check compared setup at SS and hold at FF only. On the databases of the clean run of release
1.0.1 (commit 0eabdaa), ``make check-view-agreement`` was run with the other pairs as well: hold at SS
and TT through the SS and TT views and setup at FF and TT through the FF views. The TT run overlapped a
hand-off that wrote the top's views again with the same contents, so its verdict on the inputs failed;
its other verdicts stand. Setup at TT passed. The others failed:

.. list-table:: Largest optimism (ps), functional and shift mode, one view a corner
   :header-rows: 1

   * - Level
     - Hold at SS
     - Hold at TT
     - Setup at FF
   * - tile
     - +19.6, +22.9
     - +12.3, +14.7
     - +11.0, +10.0
   * - top
     - +26.7, +24.6
     - +18.9, +16.6
     - +20.7, +20.1

The worst groups were the tiles' ``scan_out`` and the top's ``inv_ready`` and ``scan_out``: outputs,
whose clock-to-output arcs a single view carries once. The SS and TT views hold the latest paths, so hold
through them sees outputs change too late, and the FF view holds the earliest, so setup through it sees
them change too early.

Two views a corner
~~~~~~~~~~~~~~~~~~

``make handoff`` now writes a second view at each corner: ``LEVEL_SS_early.lib`` and
``LEVEL_TT_early.lib`` with the earliest clock-to-output paths, and ``LEVEL_FF_late.lib`` with the latest.
The tile's come from the flow's own view script (``flow/abstract.tcl`` with ``VIEW_ARCS`` set), and the
top's time the tiles through the tile views of the same kind. Without ``VIEW_ARCS`` the script writes
the flow's views as before: run by hand on this build, it wrote the tile's SS, TT and FF views with the
same lines (SS and FF byte for byte in the flow's environment, and in another environment with two timing
groups of an input in the other order; TT byte for byte in both). The view check now compares setup through the late view and hold through the early
view at SS, TT and FF in both modes, 24 verdicts. With those views 23 passed; the top's view in shift
mode read 7.1 ps too much hold slack at SS on ``scan_in[17]`` (4.2 ps at TT, 3.1 ps at FF).

Driving cells off the top's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` counts an input's driving cell into the input's checks, as it does at a clock
port, and the level above adds its own driver's delay into the view pin's capacitance again.
``scan_in[17]`` carries 4.25 fF of wire to its first buffer, where the SDC's ``BUFx4`` takes 6.6 ps at SS,
so hold read that much too much slack and setup that much too little. The top's views are now written
with no driving cell on any port; the clock ports keep their fixed edge and the checks their tables over
the input edge. With the views written so from the same databases, the wrapper sessions of the six SS
and FF runs read every port group within 3 ps of flat timing (``scan_in`` +0.9 ps in hold at SS, from
+7.1), and the whole check, in ``make handoff`` on the same databases, passes all 24 verdicts: the top's views
within +1.7 ps of flat timing and the tile's within +4.8 ps.

The tile's views keep the SDC's driving cell on their data inputs, because the top was built and signed
off on them and writing them otherwise means building the top again. Their largest optimism is
+4.8 ps (hold at SS into ``u_tile_6``'s ``req`` pins), inside the 5 ps of the check but close to it.
``flow/abstract.tcl`` with the driving cell dropped from every port, run by hand on the same database for
the early SS view and compared in functional hold at SS only (the top's session and the judge of
``check-view-agreement`` against that run's flat session), read +2.8 ps at that group and at most
+3.3 ps (``rst`` into ``u_tile_6``), so the driving cell gives about 2 ps of the +4.8 ps.
