Top on the corrected tile views
===============================

A trial build of the top ran on the release 1.0 tile database with the tile's corrected views, from
the floorplan on, with the tree stage, routed ECO and port-path step of commit 1e2e797 but without the
clock port buffers. Its routed ECO was then run again from the same ``10_eco`` database for each fix
below, and each result read with ``signoff run signoff/tif_top.toml --only timing,clocks``.

Tree stage
----------

The tree stage split 34 register leaves with 76 buffers and gave the tiles' ring_clk and scan_clk pins
11 column buffers::

    clknet_3_7__leaf_u_fill_router.g_lane\[1\].data_clk  29 sinks over   8.2 x   5.9 um, 3 parts
    34 leaves split, 76 buffers
    11 column buffers for the tiles' ring_clk scan_clk pins

The clock-pin slew at TT fell from 58.6 ps (release 1.0) to 26.5 ps, and the tile's view then read
within 2.2 ps of flat timing on every tile pin group in both modes, the ring hops included (largest
+1.2 ps in setup at SS, +2.2 ps in hold at FF). The top's own view still failed on ring_clk and
scan_clk paths (``ring_rst_n`` +11.8 ps, ``ring_out`` +7.2 ps in hold, ``scan_in`` +6.2 ps in shift),
where the ports drove their trees' roots over up to 112 um. Commit 1e2e797 adds a buffer beside each of
those ports.

Routed ECO
----------

.. list-table::
   :header-rows: 1

   * - ECO
     - What was seen
     - Fix
   * - balance read again after each reroute, a buffer for a sink 15 ps or more short
     - the second reading added 4 buffers and the third 11, each for a register 15.0 to 15.7 ps short
     - readings after the first take only sinks a whole 20 ps step short; the second then adds none
   * - port registers within 62 ps of the top's latest
     - ``signoff`` port skew 56.2 ps at SS against 44.4 ps, 44 of 338 registers over
       (``u_fill_router.g_lane[1].lane_tile[0]_reg`` at 551.9 ps against a mean of 608.1 ps). The
       sign-off judges the registers at the top's own ports, which the ECO had held only to the 80 ps
       floor of the rest
     - the registers at the top's ports and at the tile pins are held within 35 ps of the latest
   * - the above with 35 ps
     - port skew 33.3 ps at SS, but setup +1.7 ps on ``target_cores`` outputs, whose registers the
       balance delays, hold -7.9 ps at FF (``fill_data[70]`` into ``lane_tile[0]``) and 258 nets without
       wires, because the SLVT swaps marked them for global route and no hold buffer was removed to call
       the detailed router
     - the port-path step holds the output paths to 10 ps with SLVT, hold is repaired again on the
       routed wires once the balance holds, and any change of the step is routed again
   * - commit 22d50d7
     - setup +18.0 ps, hold +9.2 ps, port skew 32.8, 23.0 and 17.1 ps at SS, TT and FF, clock-pin slew
       27.2 ps at TT; 98 delay buffers in the first reading and none in the second, 181 cells to SLVT on
       27 output paths
     - 

The lead of flat timing's reference register over the top's own, which the port-path step now reads
from a flat session on its own netlist, was 5.0 ps with the 62 ps floor and 43.3 ps with the 35 ps one
(``u_tile_5/u_merge.m1_fill[9]_reg`` at 685.6 ps against ``u_forward_spine.g_lane[0].fill_q[0]_reg``
at 642.3 ps), against the fixed 54.4 ps of release 1.0.

Flat timing of the last trial (``make check-flat-timing-final``) passed every item in both modes at SS,
TT and FF: setup +16.7 ps and hold +5.1 ps between registers, port paths +27.3 ps in setup at SS, and
the port registers over both levels at most 40.1 ps from their mean at SS (30.0 ps at TT, 23.6 ps at
FF). The worst is ``u_reset_sync.rst_reg``, which feeds the tiles' ``rst`` pins and which the ECO holds
only to the 80 ps floor, because it takes the registers at the tile pins from the request, fill, hit and
ready groups alone. DRC, LVS and the rest of ``signoff`` were not run on the trial; the release run of
commit 22d50d7 covers them.
