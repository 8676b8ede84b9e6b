Release run
===========

``make signoff SIGNOFF_FLAGS=--record`` ran as one command on a fresh clone of commit 01aa987, with an
empty build folder and the locked limits beside the checkout, so that ``signoff``'s lock check compared
them. It rebuilt both levels from RTL to GDS, ran ``signoff`` at both levels with the power virus and the
shift workload, and every own check, side by side where a step allowed it, from 09:16 to 11:24 UTC
(7,693 s, 2 h 8 min). A continuous-integration trial of the same commit (``.ci/run`` on another clean
clone, with an empty HOME and only the path in the environment) shared the machine for its first
14 minutes and passed all eleven steps in 831 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Ended (UTC)
   * - ``build-tile``
     - pass
     - 2,278 s
     - 09:54
   * - ``build-top``
     - pass
     - 3,687 s
     - 10:55
   * - ``signoff-tile``
     - pass
     - 1,021 s
     - 10:11
   * - ``signoff-tile-shift``
     - pass
     - 362 s
     - 10:17
   * - ``signoff-top``
     - pass
     - 1,624 s
     - 11:22
   * - ``signoff-top-shift``
     - pass
     - 102 s
     - 11:24
   * - ``check-layout-tif_tile``
     - pass
     - 10 s
     - 09:54
   * - ``check-layout-tif_top``
     - pass
     - 6 s
     - 10:55
   * - ``check-flat-timing-final``
     - pass
     - 1,728 s
     - 11:24
   * - ``check-four-state-final``
     - pass
     - 71 s
     - 10:56
   * - ``check-scan-shift-final``
     - pass
     - 358 s
     - 11:02

The summary ends ``total 7693 s, 0 steps failed``. The flow's change since the release run of commit
4d85001 is the port path session at the end of the top's routed ECO (run record Port paths of the routed
top). Every stage before it gave the same netlists and DEF as that run at both levels, and the top's
session gave the same DEF as its trial on that run's database.

Tile
----

SIGNOFF PASS, 27 checks, with the same figures as the release run of commit 4d85001: setup +16.7 ps at
SS, hold +5.1 ps, power 4.26 mW and IR 0.273% at the power virus, 0.125% in shift, 57.0% of its core
routed, 5,904.9 um2, clock-pin slew 51.5 ps. ``signoff run signoff/tif_tile.toml --release`` on the same
database afterwards (958 s): SIGNOFF PASS, 28 checks, the recorded figures included.

Top
---

SIGNOFF PASS, 29 checks, goals included. Setup +44.4 ps at SS, hold +12.5 ps (FF, both modes),
clock-pin slew 58.6 ps at TT against 60 ps, power 41.7 mW and IR 1.12% (VDD 7.82 mV, VSS 7.61 mV) at the
power virus with every tile's power, 48.6 mW and 0.821% (VDD 5.74 mV, VSS 4.12 mV) in shift, 9,095
placed cells (1,175.3 um2), 52 of them SLVT, DRC and LVS passing, mutants 28 of 30 and 18 of 20. The
port path session removed 8 hold buffers and put 15 cells on SLVT, which raised the top's worst setup
slack from +20.8 ps (``fill_valid[1]`` into ``lane_valid[1]``) to +44.4 ps and left hold as it was.
``signoff run signoff/tif_top.toml --release`` on the same database afterwards (1,328 s): SIGNOFF PASS,
30 checks, the recorded figures included.

``make handoff`` on the run's databases (338 s) wrote every view of both levels, and each hand-off SDC,
read back alone, gives the sign-off's port slacks within 0.001 ps at every level, mode and corner;
``check-handoff-sdc-fault`` fails, as it must, on the input delay of ``req_valid`` moved by 20 ps.
``make check-view-agreement`` first ran beside ``make handoff`` and failed on its own input check
(``FAIL inputs: a netlist, SPEF, database or view changed during the run``), because the hand-off
rewrote a view that it reads. Run again alone on the same databases (582 s) it passes, and gives the
tile view up to 34.5 ps and the top view up to 76.4 ps (on ``scan_in``) more setup slack than flat
timing, the same figures as in the release run of commit 4d85001 (Integration notes, Liberty views
against flat timing).

Own checks
----------

The layout checks of both levels, the four-state simulations and the scan shift through all 99 chains
pass on the final netlists. Flat timing of both netlists with each level's SPEF passes every item at
every corner of both modes:

::

   PASS flat_timing func SS: setup WNS 6.4 ps TNS 0.0 ps (0 endpoints, 0 on port paths), hold WNS 12.8 ps TNS 0.0 ps (0 endpoints, 0 on port paths)
   PASS port_paths func SS: setup WNS 6.4 ps at fill_data[6] (0 of 559 paths violated, 554 of 560 ports); hold WNS 107.5 ps at fill_data[6] (0 of 557 paths violated, 552 of 560 ports)
   PASS port_paths func FF: setup WNS 232.7 ps at inv_data[94] (0 of 559 paths violated, 554 of 560 ports); hold WNS 41.7 ps at fill_data[2] (0 of 557 paths violated, 552 of 560 ports)
   PASS port_skew func SS: clk 1939 registers mean 632.4 ps max 657.8 ps, worst u_forward_spine.g_lane[0].fill_q[57]_reg -40.0 ps of 44.4 (0 outside)
   PASS port_skew func TT: clk 1939 registers mean 491.1 ps max 525.7 ps, worst u_return_spine.return_hits[2]_reg 34.6 ps of 44.4 (0 outside)
   PASS port_skew func FF: clk 1939 registers mean 411.1 ps max 453.1 ps, worst u_return_spine.return_hits[2]_reg 42.0 ps of 44.4 (0 outside)

Between registers, hold is +5.1 ps at FF in both modes, as in the tile alone. The worst functional port
path at SS is the one from ``fill_data[6]`` into the fill router's ``lane_hold`` register (+6.4 ps), and
the four paths that missed in the release run of commit 4d85001 now pass (``port_ready`` +14.0 ps,
both ``lane_valid`` registers above +14.3 ps).
``signoff/pending`` is empty.
