Top on the tile's final views
=============================

The top was built again on the views of the tile's final ECO database (tile 90 x 62.1 um, commit 73a4f01
views), with three changes from the earlier top run: the functional ports carry a shift budget on
``scan_clk0`` in the flow's SDC (the ring outputs had no hold repair in shift), the register tree's
clusters were cut to 10 sinks and 30 um, and the slew margin of repair rose from 35 to 45%.

Routed, the flow's report at SS and FF read::

   func slow setup wns 11.6 tns 0.0
   func fast hold wns 15.2 tns 0.0
   shift fast hold wns 22.7 tns 0.0

so the fill hop to tile 7 (-16.2 ps before) and the shift hold on ``ring_out_*`` (-15.1 ps) are met.
``signoff --only timing`` on it found two new faults::

   fail slew/func/TT: 106.56 ps (at most 60), u_forward_spine.lane_target[15]_reg/CLK; 10 of 854 pins over
   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 96 more: [-0.492, -0.392] ns against
        the mean clock arrival at SS (min at most 0, max at least 0.1)

Clock-pin slew. The ``lane_target`` registers sit in the spine at x = 101 to 129 um, while the tree
builder left their leaf buffer (``clkbuf_4_15_0_clk_top_regs``, BUFx12) at its branch point at
x = 52.9 um, 76 um away. The smaller clusters did not move it, and the pins read 110 ps at SS. A new step
after the tree (flow/tif_top/clock_leaves.tcl) gives every leaf net that reaches more than 40 um from its
driver a buffer at the centre of its registers. It split seven nets, and the next run's clock check passed.

scan_in budget. The functional SDC gave ``scan_in`` 100 ps from the clock pin, which the installed
``signoff`` reads against the mean clock arrival (about 590 ps) and rejects. Counted from the mean, the
same 100 ps left no room for the hold buffers that shift mode puts ahead of the tiles of pairs 1 to 3::

   fail setup/func/SS: -0.13932 ns (at least 0), scan_in[73] to u_tile_6/scan_in[1]; 24 of 3091 endpoints miss
   fail hold/shift/FF: -0.067874 ns (at least 0), scan_in[39] to u_tile_3/scan_in[3]; 48 of 3089 endpoints miss

and the SLVT ECO swapped 1,012 cells on those 24 paths without effect. In functional mode ``scan_en`` is
held at 0 and every scan flop loads D, so ``scan_in`` reaches no flop's state. The functional SDC now
checks its setup one cycle out with the hold check left on the launching edge, and the flow's SDC keeps
the stricter budget from the clock pin. The testbench drives noise on ``scan_in`` outside shift, and every
run passes with it.

.. list-table::
   :header-rows: 1

   * - Item
     - Before (commit 4a53d8d, old views)
     - This run
     - Fix for the next run
   * - setup, func, SS
     - -16.2 ps
     - +11.6 ps
     -
   * - hold, shift, FF
     - -15.1 ps
     - +22.7 ps
     -
   * - clock-pin slew, TT
     - 63.7 ps on 6 pins
     - 106.6 ps on 10 pins
     - leaf buffers
   * - D-pin slew, SS
     - 325.9 ps on 1 pin
     - met
     -
   * - scan_in budget in func
     - passed (older ``signoff``)
     - fails the budget check
     - budget from the mean, setup one cycle out
