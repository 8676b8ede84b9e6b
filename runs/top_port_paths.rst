Port paths of the routed top
============================

In the release run of commit 4d85001 flat timing failed four functional port paths at SS, all from the
fill port into its control registers, while the top's own sign-off passed them:

::

   FAIL port_paths func SS: setup WNS -34.2 ps at fill_valid[1] (4 of 559 paths violated, 554 of 560 ports)

   u_fill_router.lane_valid[1]_reg/D (SDFHx1_ASAP7_75t_L) 1401.21 1435.38  -34.17 (VIOLATED)
   u_fill_router.lane_valid[0]_reg/D (SDFHx1_ASAP7_75t_L) 1386.09 1414.74  -28.65 (VIOLATED)
   u_port_ready.port_ready_reg/D (SDFHx1_ASAP7_75t_L) 1404.94 1415.92  -10.98 (VIOLATED)
   u_fill_router.lane_hold_reg/D (SDFHx1_ASAP7_75t_L) 1392.62 1398.25   -5.63 (VIOLATED)

Cause
-----

Both sessions count the port budgets from the register nearest the mean clock arrival. The top alone
sees only its own 833 registers of clk, and chose ``u_collector.target_cores[26]_reg`` at 637.4 ps (SS,
late). Flat timing sees the tiles' 25,888 as well, and chose a tile register at 691.8 ps. Every input
path therefore has 54.4 ps less setup slack in flat timing than in the top's sign-off, and the top's
flow, which repairs against its own reference, left paths with 20 to 55 ps. The path into
``lane_valid[1]`` read 20.2 ps in the flow's timing of the top alone (``signoff`` read +20.8 ps with its
own constraints), and the one into ``port_ready`` 42.4 ps.

Two of the four paths carry a hold buffer of the global-route stage's repair, ``hold9773`` (76.4 ps
at SS) and ``hold8315`` (114.5 ps), which the routed clocks no longer need: the hold slack through them
on the extracted wires is 73.9 and 91.1 ps at FF against their fast delays of 39.0 and 55.1 ps. The
other two are logic paths from ``fill_data[68]`` through the same-tile compare, and their registers
cannot take the clock later, because a short path from ``fill_data[6]`` leaves them only 28.2 ps
(``port_ready``) and 35.0 ps (``lane_hold``) of hold at FF in the top's own constraints.

Fix
---

The routed ECO has a second session, ``flow/eco_ports.tcl``, which the top's settings point at
``flow/tif_top/port_paths.tcl``. It reads the ECO's routed and extracted database, so that the budgets'
reference is chosen from the final clock arrivals, and asks of every register that an invalidation or
fill input reaches 65 ps of setup slack (the 54.4 ps and 10 ps more). On the worst path into each
register that is short, a hold buffer is removed where the hold slack through it, less its fast delay,
keeps the ECO's 20 ps margin, and the path's other cells then go to their SLVT twins, each kept only if
the hold through it stays above the margin on the timing read after the swap. Removed buffers' nets are
routed again by incremental global and detailed routing, and SLVT swaps change no wire. The tile's ECO
does not take this step.

Runs
----

The session was run on the routed top of the release run of commit 4d85001 (``11_eco`` of that run),
with the tile's views and netlist of the same run, and then ``signoff`` on the top and flat timing at
SS and FF. Its report::

   11 registers short of setup
     u_fill_router.lane_valid[1]_reg/D   19.2 ps setup, removes hold9773 (76.4 ps slow, 39.0 ps fast), hold 73.9 ps
     u_fill_router.lane_valid[0]_reg/D   24.8 ps setup, removes hold8315 (114.5 ps slow, 55.1 ps fast), hold 91.1 ps
     u_intake.intake_valid_reg/D         keeps hold7618 (68.5 ps slow, 33.9 ps fast), hold 24.8 ps
     u_port_ready.port_ready_reg/D       42.4 ps setup, 8 cells to SLVT
     u_fill_router.lane_hold_reg/D       47.8 ps setup, 1 cells to SLVT
     u_fill_router.lane_hold_reg/D       59.6 ps setup after the repair
   8 hold buffers removed, 15 cells to SLVT

The detailed route of the changed nets ended with no violation (4 min 31 s). The whole session took
7 min 9 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of 4d85001
     - Port path repair
   * - flat port paths, setup at SS
     - -34.2 ps, 4 paths (``fill_valid[1]``)
     - +6.4 ps (``fill_data[6]`` to ``lane_hold``)
   * - flat port paths, hold at FF
     - +41.7 ps
     - +41.7 ps
   * - flat, between registers, hold at FF
     - +5.1 ps
     - +5.1 ps
   * - flat balance across the tile pins, SS / FF
     - -40.0 / +42.0 ps
     - -40.0 / +42.0 ps
   * - ``signoff`` on the top: setup, hold
     - +20.8, +12.5 ps
     - +44.4, +12.5 ps
   * - top's cell area
     - 1,176.1 um2
     - 1,175.3 um2
   * - top's power at the power virus
     - 41.7 mW
     - 41.7 mW

In this trial ``signoff`` on the top passed every check except the power and IR checks and the check
of the levels, which could not find the tile's sign-off report in the trial's build folder, and the
record check, which found the new setup slack and no power figure against the recorded ones. Power and
IR then ran alone with the tile's report in place and passed. Flat timing at TT and the shift mode at
SS and TT were not run on the trial; the release run that follows runs all of them.

What failed first
-----------------

- ``remove_buffers`` of OpenROAD on the routed database stopped incremental global routing with
  ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.`` The
  session now moves the buffer's loads to its input net and deletes the buffer and its net itself.
- The step first ran in the ECO's own session after its detailed route, on a new extraction. The budgets'
  reference there is still the register chosen when the constraints were read, before the clock balance
  moved the registers, so ``lane_valid[1]`` read 36.5 ps instead of 19.2 ps, and the session crashed
  (signal 11) in the second incremental global route. Hence the session of its own.
- Later clock edges at the capturing registers (delay buffers at their clock pins, as the routed clock
  balance places them) could not be had for ``port_ready`` and ``lane_hold`` within the hold margin, as
  above, and were dropped for the SLVT swap.

The step reads only the worst path into each register. After it, the worst path into ``lane_hold`` is
one from ``fill_data[6]`` through another hold buffer (``hold7863``, 81.7 ps at SS), which the step did
not look at; it passes flat timing with 6.4 ps.
