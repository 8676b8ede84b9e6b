Release run of commit 5841c60
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command on a clean clone of commit 5841c60, with an
empty build folder and the locked limits beside the checkout, so that ``signoff``'s lock check compared
them. It rebuilt both levels from RTL to GDS, ran ``signoff`` at both levels with the power virus and the
shift workload, and every own check, side by side where a step allowed it, in 6,617 s (1 h 50 min), from 19:12 to 21:02 UTC.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Ended (UTC)
   * - ``build-tile``
     - pass
     - 2,414 s
     - 19:52
   * - ``build-top``
     - pass
     - 2,788 s
     - 20:38
   * - ``signoff-tile``
     - pass
     - 890 s
     - 20:07
   * - ``signoff-tile-shift``
     - pass
     - 309 s
     - 20:12
   * - ``signoff-top``
     - FAIL
     - 1,378 s
     - 21:01
   * - ``signoff-top-shift``
     - FAIL
     - 37 s
     - 21:02
   * - ``check-layout-tif_tile``
     - pass
     - 8 s
     - 19:52
   * - ``check-layout-tif_top``
     - pass
     - 6 s
     - 20:39
   * - ``check-flat-timing-final``
     - FAIL
     - 211 s
     - 20:42
   * - ``check-four-state-final``
     - FAIL
     - 9 s
     - 20:39
   * - ``check-scan-shift-final``
     - FAIL
     - 35 s
     - 20:39

The tile was signed off. Its netlist after the ECO stages is the same file as the one of the
development run whose figures were recorded before it, so the flow repeats exactly at its thread count.

The top was built, but everything that reads its netlist failed::

   ERROR rtl          0 of 1 items passed, 3 s
           error run: yosys exited with 1: .../layout/final.v:24505: ERROR: Cannot add cell `\tile_clock_branch_0'
           because a signal with the same name was already created at .../layout/final.v:3722.7-3722.26!
   FAIL four_state tif_top: iverilog exit 11
   FAIL flat_timing func SS: not judged, 0 drivers unannotated, 11 partially annotated

The tiles' clock tree script named each net after the buffer that drives it, and a Verilog module may
not declare a net and an instance of one name. ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``,
``ir`` and ``gatesim`` could not read the netlist, the 11 nets had no parasitics, and the four-state,
scan shift and flat timing checks stopped, each as a failure. The layout checks, LVS, routing, the
bench and the constraint checks passed. Two failures do not come from the names::

   fail hold/shift/TT: -0.012719 ns (at least 0), scan_in[25] to u_tile_2/scan_in[1]; 1 of 3089 endpoints miss
   fail hold/shift/FF: -0.030118 ns (at least 0), scan_in[25] to u_tile_2/scan_in[1]; 3 of 3089 endpoints miss
   fail slew/func/TT: 139.46 ps (at most 60), u_forward_spine.lane_target[12]_reg/CLK; 16 of 854 pins over

The scan hold buffers of pair 1 are sized on estimated wires at the tree stage, and routing took up to
30 ps from them. The sixteen ``lane_target`` registers sit along the spine from x = 108 to 177 um on one
leaf net of the registers' tree, driven from x = 92 um, which the tree builder's clusters did not split.

Commit ff984fc names the nets apart from their buffers and repairs hold on the routed top to 10 ps in
its ECO stage. The top was then built again from that commit on the release run's tile, in a build
folder of its own, and signed off. That run is not a ``make signoff`` from a clean checkout.

Rebuilt top
-----------

The top was rebuilt at commit ff984fc from synthesis on the release run's tile views and GDS (build
folder of its own, 8 threads a stage), then signed off with ``--record`` and put through every own
check, with the release run's tile and its sign-off reports beside it::

   SIGNOFF FAIL tif_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
   fail hold/shift/TT: -0.012719 ns (at least 0), scan_in[25] to u_tile_2/scan_in[1]; 1 of 3089 endpoints miss
   fail hold/shift/FF: -0.030118 ns (at least 0), scan_in[25] to u_tile_2/scan_in[1]; 3 of 3089 endpoints miss
   fail slew/func/TT: 139.46 ps (at most 60), u_forward_spine.lane_target[12]_reg/CLK; 16 of 854 pins over

The new names removed every netlist failure of the release run. The routed ECO's hold repair reads the
functional constraints only, so it did not reach the shift-mode misses, and the clock-pin slew is
unchanged because the tree is.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (release run)
     - Top (rebuilt)
   * - setup slack, func, SS
     - +16.7 ps
     - +29.5 ps
   * - hold slack, worst of both modes and corners
     - +5.1 ps (FF)
     - -30.1 ps (shift, FF)
   * - power, power virus (top with its tiles)
     - 4.26 mW
     - 41.9 mW
   * - static IR drop, power virus
     - 0.273% (limit 0.8%)
     - 1.11% (limit 1.6%)
   * - power and IR drop, shift
     - 5.65 mW, 0.125%
     - 48.8 mW, 0.822% (at ``u_tile_7``)
   * - die area (goal)
     - 5,904.9 um2 (5,950)
     - 62,424 um2 (64,000)
   * - cell area, wire length
     - 3,151.5 um2, 194,618 um
     - 1,213.6 um2, 252,570 um
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - mutants, all and control
     - 30/30 and 19/20 (29/30 and 17/20 by the top's bench alone)
     - 28/30 and 18/20
   * - sign-off time
     - 890 s (4 threads, beside the top's build)
     - about 19 minutes (8 threads)

Own checks on the final databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - layout, tile
     - pass: 57.0% of 5,571 um2, all 211 pins on the spine edge in order, 12 chains of 274 to 275
   * - layout, top
     - pass: all 562 ports on the west edge in order, no cell or row in the edge strips, channels 10.008
       and 11.88 um, 3 chains of 284 to 285 (274 to 285 over both levels, 3.9%)
   * - four-state, both netlists
     - pass (``inv_ready`` rose 23 clk edges after ``rst_n``)
   * - scan shift
     - pass: 12 chains of the tile, all 99 of the top (239 s)
   * - flat timing, functional
     - setup and hold between registers pass at SS, TT and FF (setup +16.7 ps at SS, hold +12.8 ps
       at SS and +11.2 ps at TT). Port paths pass at SS and TT and miss by 0.8 ps of hold at FF on
       ``fill_data[68]``. The balance across the tile pins fails at every corner on 14
       ``lane_target`` registers, 70.2 ps from the mean at SS against 44.4 ps.
   * - flat timing, shift
     - pass at SS, TT and FF: between registers (hold +5.1 ps at FF), port paths (hold +62.2 ps
       at FF at worst, where ``ring_out_frame`` had read -10.3 ps) and the balance of every scan
       phase

On global-route parasitics the top's registers read 44.1 ps later against the tiles' pins plus their
view's insertion delay than the tree stage's estimate had them (-14.4 ps), and the tiles' eight pins
spread over 37 ps instead of 0.2 ps. The balance was struck on estimated wires, so it has to be struck
again after global route, with the tiles' tree on fixed layers. The ``lane_target`` registers are the
latest because their leaf net runs 85 um along the spine.

