Release run
===========

Release 1.0.2
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran as one command on a fresh clone of commit 0fbc97f, with an
empty build folder and the locked limits beside the checkout, from 09:14 UTC. It rebuilt both levels
from RTL and ended ``total 8186 s, 0 steps failed`` at 11:31. A trial build of commit b94417f (the same
design and build flow, without the mode settle check) had its top's sign-off, flat timing and hand-off
running beside the first 90 minutes of it, which slowed the tile's build.

.. list-table:: Steps, clean run of commit 0fbc97f
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Ended (UTC)
   * - ``build-tile``
     - pass
     - 2,929 s
     - 10:03
   * - ``check-layout-tif_tile``
     - pass
     - 10 s
     - 10:03
   * - ``signoff-tile``
     - pass
     - 994 s
     - 10:19
   * - ``signoff-tile-shift``
     - pass
     - 336 s
     - 10:25
   * - ``build-top``
     - pass
     - 3,233 s
     - 10:57
   * - ``check-layout-tif_top``
     - pass
     - 6 s
     - 10:57
   * - ``check-four-state-final``
     - pass
     - 75 s
     - 10:58
   * - ``check-scan-shift-final``
     - pass
     - 285 s
     - 11:03
   * - ``check-mode-settle-final``
     - pass
     - 181 s
     - 11:06
   * - ``signoff-top``
     - pass
     - 1,734 s
     - 11:26
   * - ``signoff-top-shift``
     - pass
     - 151 s
     - 11:28
   * - ``check-flat-timing-final``
     - pass
     - 2,024 s
     - 11:31

The release changes the top's RTL once (``inv_ready`` and ``fill_ready`` clear from the reset
synchronizer's second flop), so the tile is built from the same RTL and flow as in release 1.0.1 and its
sign-off figures are those of that release. Its final netlist and that of the trial build are byte for
byte the same, and so are the top's final netlists of the two builds, so the own checks of the trial
build (flat timing, mode settle, the hand-off's view check) gave the same figures as this run.

Tile
~~~~

SIGNOFF PASS, 27 checks: setup +16.7 ps at SS, hold +5.1 ps, 4.26 mW and IR 0.273% at the power virus,
0.125% (5.65 mW) in shift, 57.0% of its core routed, 5,904.9 um2, coverage 100% of lines and branches,
mutants 30 of 30 and 19 of 20 with the bench's eleven runs. The shift step now passes on signoff's own
verdict::

   SIGNOFF PARTIAL tif_tile (not signed off): 2 passed; not run: lock, design, bench, ...

``signoff run signoff/tif_tile.toml --release`` on the same database, beside the top's sign-off and
``make handoff`` (1,102 s): SIGNOFF PASS, 28 checks.

Top
~~~

SIGNOFF PASS, 29 checks, goals included. The new reset path moved the placement, and before the routed
port-path step 95 of the 1,432 paths into the tile pins were short of their 10 ps target, the fill hops
into tiles 2, 5, 6 and 7 by up to 64.6 ps (``u_tile_7/fill_data[3]``), and ``port_ready_reg`` by
36.1 ps. The step put 561 cells on SLVT along 98 of these paths, where release 1.0.1 needed 51, and
removed 2 hold buffers. The flat reference register trailed the top's own by 16.6 ps, so the step asked
-6.6 ps of the input paths.

.. list-table:: What moved, top at SS
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.0.2
   * - worst setup (sign-off)
     - +4.6 ps
     - +11.8 ps
   * - hold (sign-off, FF)
     - +19.9 ps
     - +19.6 ps
   * - port skew (sign-off) at SS, TT, FF
     - 28.4, 18.4, 12.7 ps
     - 28.7, 19.6, 14.0 ps
   * - balance across the tile pins (flat) at SS, TT, FF
     - 40.1, 32.2, 27.5 ps
     - 37.0, 28.0, 22.9 ps
   * - worst port path (flat, SS)
     - +0.1 ps (``fill_data[68]``)
     - +6.0 ps (``fill_data[5]``)
   * - clock-pin slew at TT
     - 32.7 ps
     - 21.9 ps
   * - IR at the power virus, in shift
     - 1.10%, 0.822%
     - 1.22%, 0.822%
   * - cells, SLVT
     - 9,479, 51
     - 9,496, 561

Power is 42.1 mW at the power virus and 48.8 mW in shift. Coverage 100% of lines and branches, mutants
28 of 30 and 18 of 20, the survivors those listed in the README.
``signoff run signoff/tif_top.toml --release`` on the same database, beside ``make handoff`` (2,536 s):
SIGNOFF PASS, 30 checks.

Own checks
~~~~~~~~~~

The layout checks of both levels (top SLVT share 5.9%), the four-state simulations and the scan shift
through all 99 chains pass on the final netlists. Flat timing passes every item at every corner of both
modes::

   PASS port_paths func SS: setup WNS 6.0 ps at fill_data[5] (0 of 559 paths violated, 554 of 560 ports); hold WNS 70.2 ps at fill_data[70] (0 of 557 paths violated, 552 of 560 ports)
   PASS port_skew func SS: clk 1939 registers mean 637.5 ps max 674.6 ps, worst u_return_spine.return_hits[62]_reg 37.0 ps of 44.4 (0 outside)
   PASS flat_timing func FF: setup WNS 226.8 ps TNS 0.0 ps (0 endpoints, 0 on port paths), hold WNS 5.1 ps TNS 0.0 ps (0 endpoints, 0 on port paths)

The mode settle check reads both levels at SS and its failing case fails::

   scan_en    scan-flop scan enable    27229  1684.2  u_tile_6/g_group[3].u_compare.distribution_request[8]_reg/SE
   PASS mode_settle tif_top SS: largest delay 1684.2 ps (scan_en to u_tile_6/...), with the 2500 ps margin 4184.2 ps against the 5000 ps wait
   PASS mode_settle fault: the tile fails against a wait of 1 ps

The largest delays are 143.0 ps (clock-mux select), 144.5 ps (clock-gate test enable) and 938.6 ps
(scan enable) in the tile alone, and 664.5 ps, 666.0 ps and 1,684.2 ps from the top's pins to the far
tiles. ``signoff/pending`` is empty.

``make handoff`` on the databases of this run, from an empty hand-off folder, took 1,818 s and passed:
every file written (224 s), the IR maps, ``check-handoff-sdc`` (324 s, every hand-off SDC read back alone
within 0.001 ps of the sign-off's port slacks), ``check-view-agreement`` with all 24 verdicts, every tile
view within +4.6 ps of flat timing and every top view within +2.1 ps (1,253 s), and its failing case::

   PASS view agreement: 0 of 24 verdicts fail, limits +5.0 ps and -20.0 ps on clk paths
   PASS check-view-agreement-optimistic: the view with 10 ps less setup fails on +9.5 ps (u_tile_3 ring_out)

The largest difference is the tile's +4.6 ps in hold at SS into ``u_tile_6``'s ``rst`` pin. ``make
pictures`` drew the pictures in ``runs/`` and the hand-off the IR maps in ``runs/ir/`` from this run's
databases. The tile's pictures and IR maps are byte for byte those of release 1.0.1, and the top's are
new.

Release 1.0.1
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran as one command on a fresh clone of commit 0eabdaa, whose design,
constraints and flow are those of commit cb17d2c (the commits between them change documents, run records
and pictures only), with an empty build folder and the locked limits beside the checkout, from 20:50 UTC.
It rebuilt both levels from RTL and ended ``total 6930 s, 0 steps failed`` at 22:45:

.. list-table:: Steps, clean run of commit 0eabdaa
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Ended (UTC)
   * - ``build-tile``
     - pass
     - 2,553 s
     - 21:32
   * - ``check-layout-tif_tile``
     - pass
     - 5 s
     - 21:32
   * - ``signoff-tile``
     - pass
     - 864 s
     - 21:46
   * - ``signoff-tile-shift``
     - pass
     - 317 s
     - 21:52
   * - ``build-top``
     - pass
     - 2,873 s
     - 22:20
   * - ``check-layout-tif_top``
     - pass
     - 5 s
     - 22:20
   * - ``check-four-state-final``
     - pass
     - 57 s
     - 22:21
   * - ``check-scan-shift-final``
     - pass
     - 301 s
     - 22:26
   * - ``signoff-top``
     - pass
     - 1,369 s
     - 22:43
   * - ``signoff-top-shift``
     - pass
     - 109 s
     - 22:44
   * - ``check-flat-timing-final``
     - pass
     - 1,504 s
     - 22:45

The final netlists of both levels and the top's ``10_eco`` netlist are byte for byte those of the second
run below, ``--record`` wrote the same ``runs/signoff.csv``, and every figure of the sign-off and of the
own checks is the same. The figures below are those of this run.

Tile
~~~~

SIGNOFF PASS, 27 checks, with the figures of release 1.0: setup +16.7 ps at SS, hold +5.1 ps, 4.26 mW and
IR 0.273% at the power virus, 0.125% (5.65 mW) in shift, 57.0% of its core routed, 5,904.9 um2,
mutants 30 of 30 and 19 of 20 with the bench's eleven runs. ``signoff run signoff/tif_tile.toml
--release`` on the same database, beside the top's build (821 s): SIGNOFF PASS, 28 checks.

Top
~~~

SIGNOFF PASS, 29 checks, goals included. The tree stage split 29 register leaves with 66 buffers and
added 11 column buffers and 5 clock port buffers. The routed ECO's first reading of the balance added 96
delay buffers for clk and 1 for ring_clk, and the second none. The flat reference register led the top's
own by 14.4 ps, so the port-path step asked 24.4 ps of the input paths, and it removed 1 hold buffer and
put 51 cells on SLVT (12 hops into the tiles and 2 outputs short of 10 ps).

.. list-table:: What moved, top at SS
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - worst setup (sign-off)
     - +44.4 ps
     - +4.6 ps (``fill_data[68]`` into ``lane_hold``)
   * - forward hops into ``u_tile_0``: fill, request
     - +104.8 ps, +376.5 ps
     - +89.9 ps, +422.0 ps
   * - forward hops into ``u_tile_6``: fill, request
     - +51.8 ps, +45.0 ps
     - +36.1 ps, +33.6 ps
   * - forward hops into ``u_tile_7``: fill, request
     - +57.5 ps, +44.4 ps
     - +22.3 ps, +35.5 ps
   * - hold (sign-off, FF)
     - +12.5 ps
     - +19.9 ps
   * - port skew (sign-off) at SS, TT, FF
     - 28.0, 20.9, 16.3 ps
     - 28.4, 18.4, 12.7 ps
   * - balance across the tile pins (flat) at SS, TT, FF
     - -40.0, +34.6, +42.0 ps
     - +40.1, +32.2, +27.5 ps
   * - worst port path (flat, SS)
     - +6.4 ps
     - +0.1 ps (``fill_data[68]``)
   * - clock-pin slew at TT
     - 58.6 ps
     - 32.7 ps
   * - cells, SLVT
     - 9,095, 52
     - 9,479, 51

The forward hops read less slack because the corrected tile view asks 20 to 30 ps more setup at the tile
inputs than that of release 1.0, and the balance delays the registers that launch them. Power is
42.1 mW with IR 1.10% at the power virus and 48.8 mW with 0.822% in shift. Mutants 28 of 30 and 18 of 20.
``signoff run signoff/tif_top.toml --release`` on the same database, four jobs beside the end of the run
and beside ``make handoff`` (1,948 s): SIGNOFF PASS, 30 checks.

Own checks
~~~~~~~~~~

The layout checks of both levels, the four-state simulations and the scan shift through all 99 chains
pass on the final netlists. Flat timing passes every item at every corner of both modes::

   PASS port_paths func SS: setup WNS 0.1 ps at fill_data[68] (0 of 559 paths violated, 554 of 560 ports); hold WNS 67.1 ps at fill_data[69] (0 of 557 paths violated, 552 of 560 ports)
   PASS port_skew func SS: clk 1939 registers mean 643.5 ps max 683.6 ps, worst u_return_spine.return_hits[22]_reg 40.1 ps of 44.4 (0 outside)
   PASS port_skew func TT: clk 1939 registers mean 494.5 ps max 526.8 ps, worst u_return_spine.return_hits[22]_reg 32.2 ps of 44.4 (0 outside)
   PASS port_skew func FF: clk 1939 registers mean 408.5 ps max 435.9 ps, worst u_return_spine.return_hits[22]_reg 27.5 ps of 44.4 (0 outside)
   PASS flat_timing func FF: setup WNS 218.3 ps TNS 0.0 ps (0 endpoints, 0 on port paths), hold WNS 5.1 ps TNS 0.0 ps (0 endpoints, 0 on port paths)

The worst port path at SS holds 0.1 ps of slack and the worst port register lies 4.3 ps inside the
window, so neither margin is large. The port-path step reads the top alone with the lead from flat
timing, and the balance judges the tiles from their views, so flat timing remains the check of both.
``signoff/pending`` is empty.

``make handoff`` on the databases of this run (911 s) wrote every view of both levels. Each hand-off SDC,
read back alone, gives the sign-off's port slacks (``check-handoff-sdc``, 237 s), and
``check-view-agreement`` (578 s) passes all eight verdicts, every view within +3.1 ps of flat timing::

   PASS view agreement: 0 of 8 verdicts fail, limits +5.0 ps and -20.0 ps on clk paths
   PASS check-view-agreement-optimistic: the view with 10 ps less setup fails on +9.2 ps (u_tile_4 ring_rst)

The same check, run on these databases at the other pairs of check and corner, showed the single views
up to 26.7 ps optimistic in hold at SS and 20.7 ps in setup at FF. Commit 723ce36 added an early and a
late view at each corner to the hand-off, wrote the top's views without a driving cell on their ports,
and made the check compare setup and hold at SS, TT and FF (run record Liberty views against the release
1.0 layout, Every corner on the release 1.0.1 layout). It changes no stage of ``make signoff``. ``make
handoff`` of commit 723ce36 on this run's databases, from an empty hand-off folder, took 1,148 s and passed: every file
written (121 s), ``check-handoff-sdc`` (212 s), ``check-view-agreement`` with all 24 verdicts, every view
within +4.8 ps of flat timing (803 s), and its failing case::

   PASS view agreement: 0 of 24 verdicts fail, limits +5.0 ps and -20.0 ps on clk paths
   PASS check-view-agreement-optimistic: the view with 10 ps less setup fails on +9.2 ps (u_tile_4 ring_rst)

The tile's views of the first kind and the IR maps are byte for byte those of the hand-off of commit
0eabdaa; the top's views differ in their values, being written without the driving cells.

``make pictures`` then drew the pictures of both levels from the same databases. They, and the IR maps of
this hand-off, are byte for byte those of the second run below, which are in ``runs/`` and ``runs/ir/``.
On the second run's databases ``make handoff`` had taken 1,077 s (view check 691 s), and
``signoff run --release`` 937 s (tile) and 1,452 s (top).

Earlier runs of release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran as one command on a fresh clone of commit 22d50d7, with an
empty build folder and the locked limits beside the checkout, from 17:39 UTC. It rebuilt both levels
from RTL, and every tile step passed. The top's ``signoff`` failed setup at SS, and the run was stopped
there (19:19), before its flat timing had ended::

    FAIL  slack        29 of 30 items passed, 64 s
            fail setup/func/SS: -0.02176 ns (at least 0), u_forward_spine.lane_target[1]_reg/QN to u_tile_1/fill_data[3]; 5 of 3091 endpoints miss, by 0.05114 ns in all

The routed clock balance had delayed the ``lane_target`` registers by up to three buffers, to bring them
within 35 ps of the top's latest register, and their hops into the tiles read through the corrected tile
view, which is about 20 ps tighter on the fill inputs than that of release 1.0. The port-path step
already held the outputs to 10 ps with SLVT. Commit cb17d2c holds the hops into the tile pins the same
way. The checkout was then moved to commit cb17d2c and ``make signoff SIGNOFF_FLAGS=--record`` ran again
in the same build folder from 19:20 UTC. Every stage is keyed on its inputs' contents, so only the top's
routed ECO stage was built again, and every sign-off step and own check ran again. That second run was
therefore not one ``make signoff`` from a clean checkout of its commit (the tile and the top up to its
``10_eco`` database were those of the clean run of commit 22d50d7), and the clean run of commit 0eabdaa
above repeated it from an empty build folder.

.. list-table:: Steps, first run (commit 22d50d7, clean clone)
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Ended (UTC)
   * - ``build-tile``
     - pass
     - 2,473 s
     - 18:20
   * - ``signoff-tile``
     - pass
     - 777 s
     - 18:33
   * - ``signoff-tile-shift``
     - pass
     - 330 s
     - 18:38
   * - ``check-layout-tif_tile``
     - pass
     - 6 s
     - 18:20
   * - ``build-top``
     - pass
     - 2,961 s
     - 19:09
   * - ``check-layout-tif_top``
     - pass
     - 6 s
     - 19:09
   * - ``check-four-state-final``
     - pass
     - 70 s
     - 19:11
   * - ``check-scan-shift-final``
     - pass
     - 332 s
     - 19:16
   * - ``signoff-top``
     - FAIL (setup -21.8 ps at SS), stopped
     - 
     - 19:19

The second run, on commit cb17d2c in the same build folder, ended ``total 2750 s, 0 steps failed``:

.. list-table:: Steps, second run (commit cb17d2c, same build folder)
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Ended (UTC)
   * - ``build-tile`` (nothing to build)
     - pass
     - 0 s
     - 19:20
   * - ``signoff-tile``
     - pass
     - 869 s
     - 19:34
   * - ``signoff-tile-shift``
     - pass
     - 365 s
     - 19:41
   * - ``check-layout-tif_tile``
     - pass
     - 7 s
     - 19:20
   * - ``build-top`` (the routed ECO stage)
     - pass
     - 1,208 s
     - 19:40
   * - ``check-layout-tif_top``
     - pass
     - 6 s
     - 19:40
   * - ``check-four-state-final``
     - pass
     - 57 s
     - 19:41
   * - ``check-scan-shift-final``
     - pass
     - 289 s
     - 19:46
   * - ``signoff-top``
     - pass
     - 1,446 s
     - 20:04
   * - ``check-flat-timing-final``
     - pass
     - 1,509 s
     - 20:05
   * - ``signoff-top-shift``
     - pass
     - 96 s
     - 20:06


Release 1.0
-----------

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
~~~~

SIGNOFF PASS, 27 checks, with the same figures as the release run of commit 4d85001: setup +16.7 ps at
SS, hold +5.1 ps, power 4.26 mW and IR 0.273% at the power virus, 0.125% in shift, 57.0% of its core
routed, 5,904.9 um2, clock-pin slew 51.5 ps. ``signoff run signoff/tif_tile.toml --release`` on the same
database afterwards (958 s): SIGNOFF PASS, 28 checks, the recorded figures included.

Top
~~~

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
~~~~~~~~~~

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
