First release run
=================

The release run built and signed off both levels from a clean clone of the repository, through the
steps of ``make signoff`` (``signoff-build``, then ``signoff-tile``, ``signoff-tile-shift``,
``signoff-top``, ``signoff-top-shift``, the layout checks, flat timing, and the four-state and scan
shift simulations on the final netlists). The steps were started one by one so that the tile's
sign-off could run beside the top's build, and the top was rebuilt three times after its sign-off
found a fault. The tile is the database of the tile's own release at commit 064d895 (90 x 62.1 um),
whose whole flow took 50 minutes, since the outline attempts of this release did not close (run
record Tile outline at RTL freeze).

Tile
----

``signoff run signoff/tif_tile.toml --record`` on the tile's final ECO database::

   SIGNOFF PASS tif_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +13.7 ps
   * - hold slack, worst of both modes and SS, TT, FF
     - +2.1 ps (func and shift, FF)
   * - power, power virus, TT
     - 4.381 mW
   * - static IR drop, power virus
     - 0.538% (limit 0.8%)
   * - power, shift workload, TT
     - 5.905 mW
   * - static IR drop, shift workload
     - 0.162% (VSS, 1.14 mV; limit 0.8%)
   * - placed cells, SLVT
     - 25,693, of which 88 SLVT (0.3%)
   * - utilization (own check)
     - 60.9%, against 58% (open)

``signoff run signoff/tif_tile.toml --only power,ir`` with the shift workload (``-D power_mode=shift``
and its window, 1638 to 2138 ns, 100 shift cycles after every chain holds alternating data) passed
both checks in 298 s.

Top
---

The top was built on the tile's views in the release clone. Its sign-off found three faults in turn,
each fixed in the flow and followed by a new build of the top:

.. list-table::
   :header-rows: 1

   * - Build
     - ``signoff`` finding
     - Fix
   * - M6 pairs every 10.8 um
     - ``fail drop/VSS: 1.6203 % (at most 1.6), 11.3 mV at place1847 (109.404, 72.36)``, and the two
       reset synchronizers unlisted as crossings
     - M6 pairs every 5.4 um, two of them in the spine; the crossings listed
   * - M6 every 5.4 um
     - flat timing, not ``signoff``: ``setup WNS -83.4 ps`` from ``u_forward_spine.request[46]_reg`` into
       ``u_tile_6``, where the top read +108.0 ps. The last buffer drove 66.8 fF over the final hop and
       the tile pin saw an 856 ps edge, which the tile's scalar setup ignores
     - a 100 ps transition limit on every data input of the tile's views
   * - tile inputs limited
     - ``fail port_skew/func/SS/clk: 0.067088 ns (at most 0.044444), u_fill_router.lane_valid[0]_reg/CLK``,
       a port register moved behind a clock-leaf buffer
     - only registers beyond 40 um of their leaf driver move to the new buffer

The last build (commit 7cd9a4f) took 783 s from synthesis to GDS. ``signoff run signoff/tif_top.toml
--record`` on it took 1,240 s::

   SIGNOFF PASS tif_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +34.1 ps
   * - hold slack, worst of both modes and SS, TT, FF
     - +12.1 ps (func, FF)
   * - clock-pin slew at TT, clock latency, port skew
     - 51.2 ps, 499.1 ps (clk, SS), 148.0 ps
   * - power, power virus, TT
     - 41.68 mW, of which 35.05 mW in the eight tiles
   * - static IR drop, power virus
     - 0.909% (limit 1.6%)
   * - power, shift workload, TT
     - 50.35 mW, of which 47.24 mW in the tiles at 5.905 mW each
   * - static IR drop, shift workload
     - 0.819% (VDD, 5.73 mV; limit 1.6%)
   * - cells
     - 2,967 synthesized, 10,076 placed; 171,402 logic and 215,620 placed cells with the tiles
   * - DRC, LVS, router markers
     - 0, pass, 0
   * - mutants, coverage
     - 27 of 30 and 17 of 20 caught; 100% of lines and branches

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-layout-tif_tile``
     - fails on utilization only: ``FAIL utilization: 60.9% of 5263 um2 free core (3205 um2 of cells
       and taps), at most 58%``; SLVT 0.3%, layers, pin sides, chains of 274 to 275 pass
   * - ``check-layout-tif_top``
     - passes: SLVT 0.0%, columns 10.008 um, spine 11.880 um, layers to M7, pin sides and order, chains
       of 274 to 286 over both levels (4.2%)
   * - ``check-flat-timing``
     - ``flat_timing`` passes in every mode and corner (func SS setup +13.7 ps, worst hold +2.1 ps);
       ``port_skew`` fails at SS (``u_forward_spine.lane_target[9]_reg`` 54.7 ps of 44.4, 10 registers
       outside) and TT (46.8 ps, 2 outside) and passes at FF and in shift. 1,346 s, two sessions at a time
   * - ``check-four-state`` on both final netlists
     - passes, 3 tile and 6 top control outputs known after reset
   * - ``check-scan-shift`` on both final netlists
     - passes, 12 tile chains (355 shift cycles) and 99 chains through the top and its tiles (366 cycles,
       233 s)

What was not run: the tile was not rebuilt from RTL in this release, and ``make signoff`` ran as its
steps, not as one command. Its steps' times are those above.

