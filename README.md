# Inverurie-TIF

Inverurie-TIF is the TLB range-invalidation filter of a 96-core server processor. It keeps a coarse
summary of the translations that each core's TLBs may hold and turns every range invalidation into the
96-bit set of cores that may hold an affected entry, so a shootdown goes only to those cores. It takes one
invalidation and two fills per cycle at 1.125 GHz and answers 9 cycles after the request. The design is
eight hardened tiles (`tif_tile`, 12 cores each, 3 summary entries a core, 90 x 62.1 um) under one top
level (`tif_top`, 450 x 150 um), in ASAP7 at the slow corner (SS, 0.63 V, 100 C), taken from
SystemVerilog to GDS with the project's own Yosys and OpenROAD Tcl flow driven by make.

![routed top level, eight tiles around the spine](runs/tif_top_routed.png)

The design is **not signed off**. In the release run the whole `signoff` run of each level gives SIGNOFF
PASS, but two targets that `signoff` does not judge are missed: the routed tile's utilization (60.9%
against 58%, after three other outlines failed within the die) and the balance of the registers on either
side of the tile pins in the project's flat timing (54.7 ps from their mean at SS, against 44.4 ps). Every open item is listed with its figure in `signoff/pending`.

## Targets and results

Figures come from the release run (record in `runs/release.rst`, figures in `runs/signoff.csv`): the
tile's final ECO database of commit 064d895, signed off again at commit b8b5877, and the top built on
that tile's views at commit 7cd9a4f. Bench figures come from the power-virus run, shift power and IR
from the shift run, and flat timing from `make check-flat-timing` on both final netlists.

| target | required | tile | top |
|---|---|---|---|
| clk at SS, setup | 888.889 ps, 25 ps uncertainty, 5% OCV | +13.7 ps | +34.1 ps; flat +13.7 ps |
| hold, both modes, SS, TT and FF | 10 ps uncertainty | +2.1 ps (FF) | +12.1 ps (func FF); flat +2.1 ps between registers |
| ring_clk; scan_clk in four phases | 4 ns; 5 ns | met | met |
| port budgets | 400 / 355 / 445 ps, ring 1.8 ns, scan 2.5 ns | sdc check passes | sdc check passes |
| slew, capacitance, fanout | Liberty limits | met | met; tile inputs held to 100 ps |
| clock-pin slew at TT | 60 ps | 36.9 ps | 51.2 ps |
| port-register skew | 5% of the period | met | met; flat across tile pins 54.7 ps against 44.4 at SS (open) |
| latency, request to core set | at most 10 cycles | 9 cycles | 9 cycles |
| throughput | 1 invalidation and 2 fills a cycle | 1000 and 2000 per 1000 cycles | same |
| compare of one entry | within 2 cycles | 2 cycles (cycles 4 and 5) | |
| SLVT share | at most 25% | 88 of 25,693 cells (0.3%) | none |
| utilization | 58% routed | 60.9% (open) | |
| channels between tiles | at most 12 um | | 10.008 um columns, 11.88 um spine |
| layers | tile M1 to M5, M6 grid; top to M7, M8 and M9 power | met | met |
| static IR drop, power virus | 0.8% tile, 1.6% top (3% in all at 1.25 times) | 0.538% (4.38 mW) | 0.909% (41.7 mW with the tiles) |
| static IR drop, shift | same | 0.162% (5.90 mW) | 0.819% (50.4 mW with the tiles) |
| scan chains | at most 400 flops, within 5% | 12 chains of 274 to 275 | 3 chains of 283 to 286; 274 to 286 over both (4.2%) |
| cells | ceilings 50,000 tile, 30,000 top | 22,355 synthesized, 25,693 placed | 2,967 synthesized, 10,076 placed; 215,620 placed in all |
| DRC, LVS | no class beyond a stock block's | pass, pass | pass, pass |
| scan shift and four-state, final netlists | every chain; no control output unknown | pass, pass | pass (99 chains), pass |
| bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 100% lines and branches, 29/30 and 17/20 | pass, 100%, 27/30 and 17/20 |

The SDC files set no limit on clock-path slew, so no own clock-slew script is called for. `signoff`'s
clocks check holds every register clock pin to 60 ps at TT.

## RTL freeze

The RTL is frozen at commit 0ec8102, the last change to `rtl/`, and the release run is of that RTL.
After freeze an RTL change needs a reason from a report, a review or a failing test, and names it in its
commit. None has been made. Coverage (90% of lines and branches) is part of CI from freeze on.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's directed cases, `signoff run --only lock,design,bench,coverage` on both
levels, the mutant draw on the top, the tile's flow through placement with the placed-design check,
`signoff run --early` on the placed tile and on the top's synthesized netlist, the floorplan checker
(and its failing case) and the four-state reset simulations. A clean clone passed all ten steps in
960 s at commit d24a21a.

| target | what it does |
|---|---|
| `make tif_tile-place` | tile through synthesis, floorplan, power grid, scan, placement (build/tif_tile) |
| `make tif_tile-eco tif_tile-views` | tile through clock tree, routing, fill, the two ECO stages and GDS, then its LEF and Liberty views |
| `make tif_top-eco TILE_VIEWS=build/tif_tile/views TILE_GDS=build/tif_tile/11_eco.gds` | top on the routed tile, through the same stages |
| `make signoff` | both levels from RTL to GDS, `signoff` at both levels with the power virus and the shift workload, and the own checks on the final databases |
| `make check-flat-timing` | flat timing and port-register balance across the hierarchy (with `check-flat-timing-fault`) |
| `make model` | the Murphi protocol models (outside CI, 538 s at commit 0cc4185) |
| `make handoff` | the hand-off views in build/handoff |

The steps of `make signoff` took these times in the release run, each started on its own: the tile to
GDS and views about 50 minutes (its own release), the top to GDS 783 s, `signoff-tile` 620 s,
`signoff-tile-shift` 298 s, `signoff-top` 1,240 s, `signoff-top-shift` 196 s, `check-flat-timing`
1,346 s, `check-scan-shift` 26 s (tile) and 233 s (top), `check-four-state` 70 s and the layout checks
under 10 s each. `make signoff` has not yet run as one command from a clean checkout.

`build/` is a link to a folder under /var/cache on the development machines and a plain folder in CI.
Every stage is keyed on a hash of its inputs' contents and runs with a pinned thread count.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off, configured in
`signoff/`), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3,
GNU make, and rumur with gcc for `make model`. It uses the ASAP7 platform of OpenROAD-flow-scripts where
it is installed (`$FLOW_HOME/platforms/asap7`) and copies none of its files.

## Documents

The specification is in `doc/` (reStructuredText): `plan.rst` (structure, floorplan, clocking,
budgets), `interface.rst` (ports, registers, ordering, resets, the system contract), `design_review.rst`,
`models.rst` and `integration.rst` (hand-off, pin order, IR, the own checks). Run records and layout
pictures are in `runs/`, with the table of runs in `runs/runs.rst`.

## Known weaknesses

- The routed tile misses the 58% utilization target at 60.9%. Taller tiles left no room for the top's
  scan port buffers or its power grid at the die edge, and a wider tile needed more repair and did not
  finish its detailed route (run record Tile outline at RTL freeze).
- The project's flat timing finds ten `lane_target` registers of the top up to 54.7 ps from the mean
  clock arrival of the registers across the tile pins at SS, against 44.4 ps. They sit behind the
  buffers that the top's clock-leaf step adds for clock-pin slew. Flat setup and hold between registers
  pass at every corner and mode.
- Flat timing leaves port paths to the top's sign-off run, whose budgets count from the top's own
  registers. In shift mode at FF one such path reads -10.3 ps in the flat session.
- The tile's hold slack is +2.1 ps at FF, alone and in flat timing.
- The release uses the tile database of commit 064d895. The tile's flow scripts have changed since only
  in ways that give the tile the same commands, but the tile was not rebuilt from a clean checkout in
  this release, and `make signoff` was run as its separate steps rather than as one command.
- The top's shift-mode power counts each tile at the power of the tile's own shift run, written into
  `signoff/tif_top_shift.toml` by `scripts/shift_power_config.py`, because `signoff` adds only a whole
  run's power. Its IR figure is an estimate in that sense.
- Flat timing leaves the enable and test pins of clock gates free, its own workaround for OpenSTA passing
  no rising edge through a gate held open.
- Mutants that no port can show survive in both draws: extra reload requests and an inverted reload
  synchronizer stage in the configuration crossing, a shadow that loads every cycle, the spine's request
  valid stuck at 1 (the collector masks idle hits with its own valid), the ring clock mux's test select
  stuck at 0, and a status copy taken every cycle. Each stays inside the timing windows that the
  interface allows. A tile-level bench would see the idle hits at the tile's own port.
- The bench takes about 40 s in `signoff`'s bench check, close to its 40 s budget. Simulation itself
  takes 1.8 s; the rest is the Verilator build.
- The shipped SDC files source the `signoff` package's `sdc.tcl` for the port budgets, so they are not
  self-contained outside this machine.
