Release run of commit b570d39
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command on a clean clone of commit b570d39, with an
empty build folder and the locked limits beside the checkout, so that ``signoff``'s lock check compared
them. It rebuilt both levels from RTL to GDS, ran ``signoff`` at both levels with the power virus and the
shift workload, and every own check, side by side where a step allowed it, from 00:51 to 03:02 UTC (2 h 11 min).

Nine minutes in, a command meant for another run (``pkill -f check-flat-timing``) matched the shell of
``make signoff``'s own recipe, whose command line names every step, and stopped it. The make that it
had started for the steps (``make -j 4 signoff-steps``) went on, and every step ran to its end from
that one invocation, each with its result line; only the summary file and its total, which the stopped
shell writes after the steps, were not written. The times below are the steps' own result lines. Other runs shared
the machine for its first 50 minutes (a development top, its ECO and its ``signoff``), so the tile's
steps took longer than they would alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Ended (UTC)
   * - ``build-tile``
     - pass
     - 2,692 s
     - 01:36
   * - ``build-top``
     - pass
     - 3,490 s
     - 02:34
   * - ``signoff-tile``
     - pass
     - 1,074 s
     - 01:54
   * - ``signoff-tile-shift``
     - pass
     - 397 s
     - 02:00
   * - ``signoff-top``
     - pass
     - 1,572 s
     - 03:00
   * - ``signoff-top-shift``
     - pass
     - 132 s
     - 03:02
   * - ``check-layout-tif_tile``
     - pass
     - 10 s
     - 01:36
   * - ``check-layout-tif_top``
     - pass
     - 5 s
     - 02:34
   * - ``check-flat-timing-final``
     - FAIL
     - 1,714 s
     - 03:02
   * - ``check-four-state-final``
     - pass
     - 67 s
     - 02:35
   * - ``check-scan-shift-final``
     - pass
     - 340 s
     - 02:41

Tile
----

SIGNOFF PASS, 27 checks, with the figures of the tile of the release run of commit 5841c60: the
flow's changes since then do not reach the tile, and its final netlist and its three Liberty views are
the same files, byte for byte. Setup +16.7 ps at SS, hold +5.1 ps,
power 4.26 mW and IR 0.273% at the power virus, 5.65 mW and 0.125% in shift, 57.0% of its core
routed, 5,904.9 um2. ``signoff run signoff/tif_tile.toml --release`` on the same database afterwards:
SIGNOFF PASS, 28 checks, the recorded figures included.

Top
---

SIGNOFF PASS, 29 checks, goals included. Setup +32.4 ps at SS, hold +21.3 ps (shift, FF; +21.9 ps
in functional mode at FF), clock-pin slew 58.6 ps at TT against 60 ps, power 41.6 mW and IR 1.09% at
the power virus with every tile's power, 48.6 mW and 0.820% in shift, 9,010 placed cells
(1,166.6 um2), DRC and LVS passing, mutants 28 of 30 and 18 of 20. The shift hold on ``scan_in`` of
pair 1 (-30.1 ps at FF in the top rebuilt at ff984fc) and the ``lane_target`` clock-pin slew
(139.5 ps) are met: the routed ECO repairs hold on the flow's constraints of both modes, and the
register tree's leaves stay within 40 um (run record Top register tree).

``make handoff`` on the run's databases (368 s) wrote every view of both levels, and each hand-off SDC,
read back alone, gives the sign-off's port slacks within 0.001 ps at every level, mode and corner.
``signoff run signoff/tif_top.toml --release`` on the same database afterwards: SIGNOFF PASS, 30
checks, the recorded figures included. ``make check-view-agreement`` on the same databases (651 s)
gives the tile view up to 43.1 ps and the top view up to 76.6 ps (on ``scan_in``) more setup slack than
flat timing (Integration notes, Liberty views against flat timing).

Own checks
----------

The layout checks of both levels, the four-state simulations and the scan shift through all 99 chains
pass on the final netlists. Flat timing of both netlists with each level's SPEF passes between
registers at every corner of both modes, and fails two items in functional mode::

   FAIL port_paths func SS: setup WNS -6.6 ps at inv_data[60] (12 of 559 paths violated, 554 of 560 ports); hold WNS 77.4 ps at ring_in_data[6] (0 of 557 paths violated, 552 of 560 ports)
   FAIL port_skew func SS: clk 1939 registers mean 626.9 ps max 691.0 ps, worst u_forward_spine.request[74]_reg -67.7 ps of 44.4 (170 outside); ring_clk 363 registers mean 414.9 ps max 464.2 ps, worst u_ring_output.data_out[6]_reg 49.4 ps of 200.0 (0 outside)
   FAIL port_paths func TT: setup WNS 139.5 ps at inv_data[19] (0 of 559 paths violated, 554 of 560 ports); hold WNS -1.9 ps at ring_in_data[6] (1 of 557 paths violated, 552 of 560 ports)
   FAIL port_skew func TT: clk 1939 registers mean 489.9 ps max 556.7 ps, worst u_return_spine.return_hits[2]_reg 66.8 ps of 44.4 (31 outside); ring_clk 363 registers mean 327.2 ps max 374.2 ps, worst u_ring_output.data_out[6]_reg 47.0 ps of 200.0 (0 outside)
   FAIL port_paths func FF: setup WNS 223.0 ps at inv_data[60] (0 of 559 paths violated, 554 of 560 ports); hold WNS -19.3 ps at ring_in_data[6] (9 of 557 paths violated, 552 of 560 ports)
   FAIL port_skew func FF: clk 1939 registers mean 412.2 ps max 481.7 ps, worst u_return_spine.return_hits[2]_reg 69.4 ps of 44.4 (46 outside); ring_clk 363 registers mean 277.2 ps max 322.3 ps, worst u_ring_output.data_out[6]_reg 45.1 ps of 200.0 (0 outside)

The top's registers at the tile pins take clk from 559.1 to 691.0 ps at SS, against 605.7 to 661.1 ps
for the tiles' and a mean of 626.9 ps over both: each clock gate's branch of the top's register tree
moved by its own amount from its estimate once routed (run record Top register tree). The port paths
that miss are those whose budgets flat timing counts from the register nearest the mean over all
registers of both levels (687.2 ps at SS for clk), far from the top's intake registers (534.9 ps) and,
for ``ring_clk`` at FF, from its ring input registers (98.6 ps later). The top's own sign-off, which
counts them from its own registers, passes them. Both items stay open in ``signoff/pending``.
