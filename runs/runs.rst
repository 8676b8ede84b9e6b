Runs
====

One row for each run that decided something. Timing is at SS for setup and the worst of SS and FF for
hold, in ps, from the flow's own reports unless the row says signoff. Area is the cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first placement at three entries
     - tile
     - 5_place
     - +7.0
     - 0
     - +5.7 (ideal clocks)
     -
     -
     - 2,797
     - Tile size and ENTRIES
   * - placement in CI, commit 0ec8102
     - tile
     - 5_place
     - +3.2
     - 0
     - +5.0 (ideal clocks)
     -
     -
     - 2,895
     - First green test command
   * - first route, signoff
     - tile
     - 9_final
     - -30.4
     - -124.6
     - +7.9
     - 0
     - 0
     - 3,181.8
     - Tile clock tree, routing and ECO
   * - SLVT ECO
     - tile
     - 10_eco
     - +13.7
     - 0
     - +2.1
     - 0
     - 0
     - 3,181.8
     - Tile clock tree, routing and ECO
   * - slew ECO, signoff (SIGNOFF PASS)
     - tile
     - 11_eco
     - +13.7
     - 0
     - +2.1
     - 0
     - 0
     - 3,182.1
     - Tile clock tree, routing and ECO
   * - global route on the placed tile's abstract
     - top
     - 5_grt
     - -19.2
     - -19.2
     -
     - 0
     -
     -
     - Top placement and global route on the placed tile's abstract
   * - route on the routed tile's views, signoff timing and layout
     - top
     - 9_final
     - -16.2
     - -16.2
     - -15.1 (shift, FF)
     - 0
     - 0 router markers, deck not run
     -
     - Top clock tree and routing on the routed tile's views
   * - outline 90 x 66.69 um
     - tile
     - 11_eco
     - +4.8
     - 0
     - +5.7
     - 0
     - 0
     - 3,150 with taps
     - Tile outline at RTL freeze
   * - outline 90 x 65.61 um
     - tile
     - 7_grt
     - +50.2
     - 0
     - -0.1 (FF, flow)
     - 0
     -
     - 3,129
     - Tile outline at RTL freeze
   * - outline 94 x 62.37 um, stopped in detailed route
     - tile
     - 8_drt
     - -38.3 (at 7_grt)
     - -148.8
     -
     - 0
     - 1 marker left
     - 3,217
     - Tile outline at RTL freeze
   * - on the tile's final views
     - top
     - 9_final
     - +11.6
     - 0
     - +15.2
     - 0
     -
     -
     - Top on the tile's final views
   * - first release, M6 every 10.8 um, signoff
     - top
     - 11_eco
     - +15.8
     - 0
     - +15.0
     - 0
     - 0
     -
     - First release run
   * - first release, tile inputs unlimited, signoff
     - top
     - 11_eco
     - +17.7
     - 0
     - +9.8
     - 0
     - 0
     -
     - First release run
   * - first release, signoff (SIGNOFF PASS)
     - top
     - 11_eco
     - +34.1
     - 0
     - +12.1
     - 0
     - 0
     - 1,203.3
     - First release run
   * - first release, tile signed off again (SIGNOFF PASS)
     - tile
     - 11_eco
     - +13.7
     - 0
     - +2.1
     - 0
     - 0
     - 3,182.1
     - First release run
   * - 90 x 65.61 um, pins on the spine edge, placed
     - tile
     - 5_place
     - +33.5
     - 0
     - (ideal clocks)
     -
     -
     - 2,886 with taps
     - Closure at RTL freeze
   * - 90 x 65.61 um, routed, ECO without hold repair, signoff
     - tile
     - 11_eco
     - +16.9
     - 0
     - +0.9
     - 0
     - 0
     - 3,150.3
     - Closure at RTL freeze
   * - ECO with hold repair to 8 ps, signoff (SIGNOFF PASS)
     - tile
     - 11_eco
     - +16.9
     - 0
     - +5.1
     - 0
     - 0
     - 3,151.5
     - Closure at RTL freeze
   * - 416 um die, ports west, placed tile's view, global route
     - top
     - 5_grt
     -
     -
     -
     - 0
     -
     -
     - Closure at RTL freeze
   * - same after the tree, tile M6 closed
     - top
     - 7_grt (failed)
     -
     -
     -
     - 911
     -
     -
     - Closure at RTL freeze
   * - registers' tree at the port, 13 delay buffers, routed tile's views
     - top
     - 7_grt (stopped)
     - -41.6
     - -216.3
     - 517 endpoints short
     - 0
     -
     -
     - Closure at RTL freeze
   * - release run of 5841c60, make signoff from a clean clone (SIGNOFF PASS)
     - tile
     - 11_eco
     - +16.7
     - 0
     - +5.1
     - 0
     - 0
     - 3,151.5
     - Release run of commit 5841c60
   * - release run of 5841c60, signoff (netlist unreadable)
     - top
     - 11_eco
     -
     -
     - -30.1
     - 0
     -
     -
     - Release run of commit 5841c60
   * - rebuilt top at ff984fc on the tile of the 5841c60 release run, signoff
     - top
     - 11_eco
     - +29.5
     - 0
     - -30.1
     - 0
     - 0
     - 1,213.6
     - Release run of commit 5841c60
   * - tree stage alone, seven register-tree settings
     - top
     - 6_cts
     - +37.1 (share 0.8)
     -
     -
     -
     -
     -
     - Top register tree
   * - top at branch share 0.8, balance on estimates (8a40d1d)
     - top
     - 9_final
     - -105.0
     - -179.6
     - -22.1
     - 0
     - 0
     - 1,222.6
     - Top register tree
   * - top with the balance on global-route parasitics (b570d39), signoff
     - top
     - 11_eco
     - +32.4
     - 0
     - +21.3
     - 0
     - 0
     - 1,166.6
     - Top register tree
   * - release run, make signoff from a clean clone of b570d39 (SIGNOFF PASS)
     - tile
     - 11_eco
     - +16.7
     - 0
     - +5.1
     - 0
     - 0
     - 3,151.5
     - Release run of commit b570d39
   * - release run, make signoff from a clean clone of b570d39 (SIGNOFF PASS; flat balance and port paths fail)
     - top
     - 11_eco
     - +32.4
     - 0
     - +21.3
     - 0
     - 0
     - 1,166.6
     - Release run of commit b570d39
   * - routed clock balance on the routed top of b570d39, signoff (SIGNOFF PASS; flat balance passes, 4 fill port paths fail)
     - top
     - 11_eco
     - +20.8
     - 0
     - +12.5
     - 0
     - 0
     - 1,176.1
     - Top register tree
   * - input registers held near the latest and a second balance pass (stopped: DRT-1231 in the ECO's detailed route)
     - top
     - 11_eco
     -
     -
     -
     -
     -
     -
     - Top register tree
   * - release run, make signoff from a clean clone of 4d85001 (SIGNOFF PASS)
     - tile
     - 11_eco
     - +16.7
     - 0
     - +5.1
     - 0
     - 0
     - 3,151.5
     - Release run of commit 4d85001
   * - release run, make signoff from a clean clone of 4d85001 (SIGNOFF PASS; flat balance passes, 4 fill port paths fail)
     - top
     - 11_eco
     - +20.8
     - 0
     - +12.5
     - 0
     - 0
     - 1,176.1
     - Release run of commit 4d85001
   * - port path repair on the routed top of 4d85001 (signoff; flat port paths +6.4 ps at SS)
     - top
     - 11_eco
     - +44.4
     - 0
     - +12.5
     - 0
     - 0
     - 1,175.3
     - Port paths of the routed top
   * - release run, make signoff from a clean clone of 01aa987 (SIGNOFF PASS, every own check passes)
     - tile
     - 11_eco
     - +16.7
     - 0
     - +5.1
     - 0
     - 0
     - 3,151.5
     - Release run
   * - release run, make signoff from a clean clone of 01aa987 (SIGNOFF PASS, flat timing passes)
     - top
     - 11_eco
     - +44.4
     - 0
     - +12.5
     - 0
     - 0
     - 1,175.3
     - Release run
   * - trial top on the corrected tile views, routed ECO with the 62 ps floor (signoff timing and clocks; port skew 56.2 ps at SS, fail)
     - top
     - 11_eco
     - +1.7
     - 0
     - 
     - 0
     - 
     - 
     - Top on the corrected tile views
   * - the same trial, commit 22d50d7's routed ECO (signoff timing and clocks pass; flat timing passes)
     - top
     - 11_eco
     - +18.0
     - 0
     - +9.2
     - 0
     - 
     - 
     - Top on the corrected tile views
   * - release 1.0.1, make signoff from a clean clone of 22d50d7 (tile SIGNOFF PASS)
     - tile
     - 11_eco
     - +16.7
     - 0
     - +5.1
     - 0
     - 0
     - 3,151.5
     - Release run
   * - release 1.0.1, make signoff from a clean clone of 22d50d7 (signoff setup -21.8 ps at SS, stopped)
     - top
     - 11_eco
     - -21.8
     - -51.1
     - 
     - 0
     - 
     - 
     - Release run
   * - release 1.0.1, make signoff of cb17d2c in the same build folder (SIGNOFF PASS, every own check passes)
     - top
     - 11_eco
     - +4.6
     - 0
     - +19.9
     - 0
     - 0
     - 1,226.4
     - Release run
   * - release 1.0.1, make signoff from a clean clone of 0eabdaa (tile SIGNOFF PASS)
     - tile
     - 11_eco
     - +16.7
     - 0
     - +5.1
     - 0
     - 0
     - 3,151.5
     - Release run
   * - release 1.0.1, make signoff from a clean clone of 0eabdaa (SIGNOFF PASS at both levels, every own check passes)
     - top
     - 11_eco
     - +4.6
     - 0
     - +19.9
     - 0
     - 0
     - 1,226.4
     - Release run
   * - view check of the release 1.0.1 views at the other pairs of check and corner (12 of 16 verdicts fail: hold at SS up to +26.7 ps, setup at FF up to +20.7 ps)
     - both
     - hand-off
     - 
     - 
     - 
     - 
     - 
     - 
     - Liberty views against the release 1.0 layout
   * - view check with an early and a late view a corner (23 of 24 verdicts pass; top scan_in +7.1 ps, hold at SS)
     - both
     - hand-off
     - 
     - 
     - 
     - 
     - 
     - 
     - Liberty views against the release 1.0 layout
   * - view check with the top's views written without driving cells (24 of 24 verdicts pass, within +4.8 ps)
     - both
     - hand-off
     - 
     - 
     - 
     - 
     - 
     - 
     - Liberty views against the release 1.0 layout
   * - trial build of commit b94417f, flow reports and signoff at the top (timing passes; power not judged without the tile's run)
     - top
     - 11_eco
     - +11.8
     - 0
     - +19.6
     - 0
     - 0
     - 1,212.7
     - Release run
   * - release 1.0.2, make signoff from a clean clone of 0fbc97f (tile SIGNOFF PASS)
     - tile
     - 11_eco
     - +16.7
     - 0
     - +5.1
     - 0
     - 0
     - 3,151.5
     - Release run
   * - release 1.0.2, make signoff from a clean clone of 0fbc97f (SIGNOFF PASS at both levels, every own check passes)
     - top
     - 11_eco
     - +11.8
     - 0
     - +19.6
     - 0
     - 0
     - 1,212.7
     - Release run
