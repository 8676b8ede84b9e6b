# Inverurie-TIF

Inverurie-TIF is the TLB range-invalidation filter of a 96-core server processor. It keeps a coarse
summary of the translations that each core's TLBs may hold and turns every range invalidation into the
96-bit set of cores that may hold an affected entry, so a shootdown goes only to those cores. It takes one
invalidation and two fills per cycle at 1.125 GHz and answers 9 cycles after the request. The design is
eight hardened tiles (`tif_tile`, 12 cores each, 3 summary entries a core, 90 x 65.61 um) under one top
level (`tif_top`, 416.16 x 150 um), in ASAP7 at the slow corner (SS, 0.63 V, 100 C), taken from
SystemVerilog to GDS with the project's own Yosys and OpenROAD Tcl flow driven by make.

![routed top level, eight tiles around the spine](runs/tif_top_routed.png)

Release 1.0.2 is the commit that carries this README. Its design, constraints and build flow are those
of commit 0fbc97f, which changed the RTL once after freeze (ready is low from the first edge at which the
top's logic is held in reset), made every sign-off step of `make signoff` require `signoff`'s own verdict
and added the delay of `test_mode` and `scan_en` to their pins, with a 5 ns wait in the mode procedures.
`make signoff` ran as one command from a clean clone of commit 0fbc97f, with an empty build folder and
the locked limits compared, and ended with none of its twelve steps failed in 8,186 s. It rebuilt both
levels from RTL; `signoff` gives SIGNOFF PASS at both levels, die-area goals included, in both modes, and
every own check passes: the layout checks, the scan shift and four-state simulations on the final
netlists, flat timing of the whole design at SS, TT and FF in both modes, and the mode settle delays.
`signoff run --release` passes at both levels, `make handoff` on those databases passes with the view
check, and `signoff/pending` is empty.

## Targets and results

All figures come from the clean `make signoff` of release 1.0.2 (commit 0fbc97f, run record Release
run). Flat timing reads both levels' netlists and SPEF together.

| target | required | tile | top |
|---|---|---|---|
| clk at SS, setup | 888.889 ps, 25 ps uncertainty, 5% OCV | +16.7 ps | +11.8 ps; flat +6.0 ps (`fill_data[5]`, a port path), between registers passes |
| hold, both modes, SS, TT and FF | 10 ps uncertainty | +5.1 ps (FF) | +19.6 ps (FF); flat +5.1 ps (FF), port paths pass |
| ring_clk; scan_clk in four phases | 4 ns; 5 ns | met | met |
| port budgets | 400 / 355 / 445 ps, ring 1.8 ns, scan 2.5 ns | sdc check passes | sdc check passes; flat port paths pass in both modes at SS, TT and FF |
| slew, capacitance, fanout | Liberty limits | met | met |
| clock-pin slew at TT | 60 ps | 51.5 ps | 21.9 ps |
| balance across the tile pins | 5% of the period (44.4 ps) | | `signoff` port skew 28.7 ps (SS), 19.6 ps (TT), 14.0 ps (FF); flat: worst 37.0 ps (SS), 28.0 ps (TT), 22.9 ps (FF) |
| latency, request to core set | at most 10 cycles | 9 cycles | 9 cycles |
| throughput | 1 invalidation and 2 fills a cycle | 1000 and 2000 per 1000 cycles | same |
| compare of one entry | within 2 cycles | 2 cycles (cycles 4 and 5) | |
| SLVT share | at most 25% | 108 of 25,357 cells (0.4%) | 561 of 9,496 cells (5.9%) |
| utilization | 58% routed | 57.0% (3,176 of 5,571 um2) | |
| die area | tile 5,950 um2, top 64,000 um2 | 5,904.9 um2 (90 x 65.61 um) | 62,424 um2 (416.16 x 150 um) |
| channels between tiles | at most 12 um | | 10.008 um columns, 11.88 um spine |
| pins | wide interfaces on the spine edge and the west edge | all 211 on the spine edge, in order | all 562 on the west edge, in order |
| layers | tile M1 to M5, M6 grid; top to M7, M8 and M9 power | met | met |
| static IR drop, power virus | 0.8% tile, 1.6% top (3% in all at 1.25 times) | 0.273% (4.26 mW) | 1.22% (42.1 mW with the tiles) |
| static IR drop, shift | same | 0.125% (5.65 mW) | 0.822% (48.8 mW with the tiles) |
| scan chains | at most 400 flops, within 5% | 12 chains of 274 to 275 | 3 chains of 284 to 285; 274 to 285 over both (3.9%) |
| `test_mode` and `scan_en` to their pins at SS | within the mode procedures' 5 ns wait less 2.5 ns (the project's own check) | 144.5 ps (`test_mode`), 938.6 ps (`scan_en`) | 666.0 ps (`test_mode`), 1,684.2 ps (`scan_en`), both through the tiles |
| cells | ceilings 50,000 tile, 30,000 top | 22,355 synthesized, 25,357 placed | 2,963 synthesized, 9,496 placed |
| DRC, LVS | no class beyond a stock block's | pass, pass | pass, pass |
| Liberty views against flat timing | at most 5 ps optimistic (the project's own check) | within +4.6 ps, setup and hold at SS, TT and FF in both modes | within +2.1 ps, the same |
| scan shift and four-state, final netlists | every chain; no control output unknown | pass (12 chains), pass | pass (99 chains), pass |
| bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 100% lines and branches, 30/30 and 19/20 with the tile's own bench (11 runs) | pass, 100%, 28/30 and 18/20 |


## RTL freeze

The RTL was frozen at commit 0ec8102. After freeze an RTL change needs a reason from a report, a review
or a failing test, and names it in its commit. One has been made: commit d0e70d3 clears the register
behind `inv_ready` and `fill_ready` one edge earlier, so that ready is low at the first edge at which the
top's intake and fill router are held in reset (the top bench's `test=reset_load` failed without it).
Coverage (90% of lines and branches) is part of CI from freeze on.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's directed cases, `signoff run --only lock,design,bench,coverage` on both
levels, the mutant draw on the top, the tile's flow through placement with the placed-design check,
`signoff run --early` on the placed tile and on the top's synthesized netlist, the floorplan checker
and its failing case, the four-state reset simulations, the tile bench's failing case and the failing
case of the sign-off steps' verdict rule (`check-signoff-gate-fault`). A clean clone of commit 0fbc97f
(the design, flow and tests of release 1.0.2; later commits change documents and records only) passed
all twelve steps in 985 s, with an empty HOME and no other environment variable than the path, beside
the end of a `signoff run --release`.

| target | what it does |
|---|---|
| `make tif_tile-place` | tile through synthesis, floorplan, power grid, scan, placement (build/tif_tile) |
| `make tif_tile-eco tif_tile-views` | tile through clock tree, routing, fill, the two ECO stages and GDS, then its LEF and Liberty views |
| `make tif_top-eco TILE_VIEWS=build/tif_tile/views TILE_GDS=build/tif_tile/11_eco.gds` | top on the routed tile, through the same stages |
| `make signoff` | both levels from RTL to GDS, `signoff` at both levels with the power virus and the shift workload, and the own checks on the final databases, side by side where they can be; each `signoff` step passes only on exit status 0 and its verdict line (SIGNOFF PASS, or SIGNOFF PARTIAL for the shift runs) with no failed or open item |
| `make check-mode-settle-final` | the largest delay at SS from `test_mode` and `scan_en` to every clock-mux select, clock-gate test enable and scan enable of both final levels, against the mode procedures' 5 ns wait less 2.5 ns, and the same on the tile against a 1 ps wait, which must fail |
| `make check-flat-timing` | flat timing across the hierarchy: registers, port paths and the balance across the tile pins (with `check-flat-timing-fault`) |
| `make handoff` | hand-off views of both levels in build/handoff, with an early and a late Liberty view a corner, and `check-handoff-sdc`, then `check-view-agreement` (each view against flat timing, setup and hold at SS, TT and FF) and its failing case on a view with 10 ps less setup |
| `make pictures` | placed and routed pictures of both levels from the final databases, and one of the top's west end, in build/pictures |
| `make model` | the Murphi protocol models (outside CI, 538 s at commit 0cc4185) |

In the clean run of release 1.0.2 (commit 0fbc97f, from 09:14 to 11:31 UTC, 8,186 s) the tile took
2,929 s to GDS and views and the top 3,233 s after it, with `signoff-tile` (994 s) and
`signoff-tile-shift` (336 s) beside the top's build. Then `signoff-top` took 1,734 s,
`signoff-top-shift` 151 s, flat timing 2,024 s (six sessions, two at a time), the four-state and scan
shift simulations 75 s and 285 s, the mode settle check 181 s and the layout checks 10 s and 6 s. The
sign-off, flat timing and hand-off of a trial build of the same design and flow ran beside its first
90 minutes, so a whole clean run alone takes somewhat under 2 h 15 min. `make handoff` then took
1,818 s beside `signoff run --release`, of which the view check (24 verdicts) 1,253 s.

`build/` is a link to a folder under /var/cache on the development machines and a plain folder in CI.
Every stage is keyed on a hash of its inputs' contents and runs with a pinned thread count.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off, configured in
`signoff/`), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3,
GNU make, and rumur with gcc for `make model`. It uses the ASAP7 platform of OpenROAD-flow-scripts where
it is installed (`$FLOW_HOME/platforms/asap7`) and copies none of its files.

## Documents

The specification is in `doc/` (reStructuredText): the design specification (structure, floorplan,
clocking, budgets), the interface specification (ports, registers, ordering, resets, the system
contract), the design review, the protocol models and the integration notes (outline, pins, bumps,
clocks, modes, scan, IR and the hand-off). Run records, layout pictures and the IR maps of the release
run are in `runs/`, with the table of runs.

## Known weaknesses

- The tile's views keep the SDC's driving cell (`BUFx4`) on their data inputs, which
  `write_timing_model` counts into each input's checks while the level above adds its own driver's delay
  again (up to 7.1 ps at the top's views on the release 1.0.1 layout; they are now written without it
  and read within +2.1 ps). The tile's views read up to +4.6 ps more slack than flat timing (hold at SS
  into `u_tile_6`'s `rst` pin), against the check's 5 ps; on the release 1.0.1 layout a tile view
  written by hand without it read +2.8 ps where the hand-off's read +4.8 ps (hold at SS, functional
  mode, the only pair tried). Release 1.0.2 built the top again on the same views, as it changes only
  what its own faults needed; writing the views without the driving cell means building the top again.
- A view holds one clock-to-output table per arc, so the hand-off has two views a corner, and a timer
  that reads only one of them (say `tif_tile_SS.lib` for hold at SS) reads up to 26.7 ps too much slack.
  `signoff` times the top through one tile view a corner, so its hold at SS and TT and its setup at FF
  read the tiles' outputs that way; flat timing, which passes at every corner, is the check of those.
- The view check judges pessimism on the clk paths in functional mode only.
- The views' setup and hold tables end at a 100 ps input edge, the inputs' limit, and each check value is
  that of the worst path from its input, so paths of other registers through the same input may read a
  few ps more pessimistic.
- The routed clock balance judges the tiles from their pins plus the views' latest insertion, not from the
  tiles' port registers, and holds the top's port registers within 35 ps of its latest plus less than one
  20 ps step. It takes the registers at the tile pins from the request, fill, hit and ready groups, so
  the reset synchronizer's last register, which feeds the tiles' `rst` pins, has only the 80 ps floor of
  the rest (40.1 ps from the mean at SS in flat timing of a trial build, run record Top on the corrected
  tile views). Flat timing and `signoff`'s port skew are the checks that judge the window. Each delay
  buffer delays the launch of its registers' paths as well, which the routed ECO does not repair beyond
  the port paths.
- The port-path step reads only the worst path into or out of each register (run record Port paths of
  the routed top), and flat timing remains the check.
- The top's shift-mode power counts each tile at the power of the tile's own shift run, written into
  `signoff/tif_top_shift.toml` by `scripts/shift_power_config.py`, because `signoff` adds only a whole
  run's power. Its IR figure is an estimate in that sense.
- Flat timing leaves the enable and test pins of clock gates free, its own workaround for OpenSTA passing
  no rising edge through a gate held open. Every session reports that all 208 gates keep their enable
  checks.
- Mutants that no port can show survive: in the tile's draw, an inverted reload announcement (the
  shadow then reloads every ring period with current values, which changes only power); in the top's,
  the spine's request valid stuck at 1 twice (the collector masks idle hits with its own valid), an
  inverted reload synchronizer stage (every change is still seen as one), and a shadow that loads while
  the toggle holds (only one tile's ready rises early, and the top's ready is the AND of all eight; the
  tile bench kills it in the tile's draw).
- The top bench takes edge r of a clk reset from where the top samples `rst_n`, but edge g of a ring
  reset from where it drives `ring_rst_n`. Its clk generator rounds the half period to 1 ps, so the
  simulated clk period is 0.888 ns while the bench computes its windows with 0.888889 ns.
- The reference model takes a clk reset as one call and refuses transfers from then on, so it has no
  transfers at edges r + 1 and r + 2; the top bench checks those.
- The tile bench runs its crossing cases with ring_clk sweeping every clk phase in 8 ps steps, but each
  toggle of a run sees only the phase that it lands on, and it derives the tile's ring and reset windows
  from the top's rules.
- The hand-off SDC is one file per level, mode and corner, since the budgets count from the register
  nearest the mean arrival at each corner. A file used at another corner is off by the spread of those
  registers' arrivals between the corners.
- The column pitch is 100.008 um, so that the tiles' pins stay on the top's M3 tracks, and the last column
  sits 24 nm off the bump pitch.
- The top's west pins end at y = 143.87 um, 0.72 um south of a centred order, because the script counts
  each group gap on top of a pitch. A tile's scan pair can sit up to 4 um east of the middle of its
  chain's stripe where other pins come first.
- `signoff` asks that the bench's runs take under 40 s together. In the clean run of release 1.0.1 they
  simulated in 1.8 s (top) and 1.8 s (tile). In that of release 1.0.2, with `test=reset_load` added to
  the top's, the bench check took 205 s (top) and 624 s (tile) on a shared machine, most of it the
  Verilator builds; the simulated time of each run was not read out.

