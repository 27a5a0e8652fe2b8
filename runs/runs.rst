Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - First synthesis and multiplier count
     - floorplan (global placement stopped)
     - -363 (floorplan, ideal)
     - not recorded
     - not run
     - not run
     - not run
     - 17,415 (three multipliers)
   * - 2
     - Placement at two multipliers
     - detailed placement
     - -356.8
     - -348.8
     - not run
     - 0 (estimate)
     - not run
     - 11,173
   * - 3
     - Placement with Kogge-Stone adders
     - detailed placement
     - -190.0
     - -162.6
     - not run
     - 0 (estimate)
     - not run
     - 11,571 (with scan flops, before placement)
   * - 4
     - Datapath stages, synthesis only
     - synthesis
     - -145.7 (synthesis, ideal)
     - -43.9
     - not run
     - not run
     - not run
     - 10,982 (without scan flops)
   * - 5
     - First full pass to a routed GDS
     - GDS, views, full sign-off
     - -249.9 (routed, extracted)
     - -224.1
     - -2.4 (1 endpoint)
     - 0
     - 0 (router), clean in sign-off
     - 12,138 (sign-off)
   * - 6
     - Placement of the RTL with the second review's fixes
     - global route
     - -96.0 (placed), -159.6 (global route)
     - -22.7, -115.9
     - +11.5
     - 0
     - not run
     - 12,379 (placed)
   * - 7
     - Placement with one mapping run per unit
     - GDS, views, full sign-off
     - +2.4 (placed), -36.6 (tree), -71.8 (global route), -80.3 (routed, extracted)
     - 0.0, -1.7, -17.7, -13.0
     - -0.9 (1 endpoint, routed)
     - 0
     - 0 (router)
     - 13,338 (placed)
   * - 8
     - Rebuild from the committed files, and a timing ECO
     - GDS, views, full sign-off
     - +2.4 (placed), -36.6 (tree), -71.4 (global route), -93.1 (routed, extracted), -12.0 (after the ECO; sign-off -12.0)
     - 0.0, -1.7, -18.5, -13.9, -0.02
     - -3.0 (4 endpoints, routed); sign-off -3.0 functional, -32.1 shift mode
     - 0
     - 0 (router, sign-off)
     - 13,947 (sign-off)
   * - 9
     - Closure by class on the frozen outline
     - GDS, views, full sign-off
     - +0.5 (placed), -35.1 (tree), +20.1 (tree repair), +0.1 (global route), -10.2 (routed, extracted), +0.4 (after the ECO and the leakage recovery; sign-off +0.39)
     - 0.0, -1.1, 0.0, 0.0, -0.02, 0.0
     - +9.6 (FF, both modes, routed); sign-off +9.62
     - 0
     - 0 (router, sign-off)
     - 13,951 (sign-off)
   * - 10
     - Idle power by local gates, register correspondence at its cause
     - leakage recovery (stopped in its check step)
     - +0.2 (routed, after the ECO's 474 swaps); -21.6 at global route
     - 0.0 after the ECO
     - +9.6 (FF, after the ECO)
     - 0
     - 0 (router)
     - not recorded
   * - 11
     - The gated RTL through sign-off
     - views and the full sign-off (record)
     - +0.5 (routed, after the ECO's 27 swaps and the recovery); -0.5 at global route
     - 0.0
     - +5.5 (FF, function mode); -2.2 at 1 endpoint (FF, shift mode)
     - 0
     - 0 (router)
     - not recorded
   * - 12
     - Hold ECO, shift-mode hand-off SDC, sign-off
     - views and the full sign-off (record)
     - +0.535 (sign-off, routed); -0.5 at global route
     - 0.0
     - +5.508 (FF, both modes, sign-off); -2.23 in shift mode before the hold ECO
     - 0
     - 0 (router, sign-off)
     - 13,975.5 (sign-off)
   * - 13
     - Saturation ECO (version 2) and its first sign-off subset
     - ECO on release 1.0's database to the GDS, sign-off subset (lock, design, bench, equiv, crossings, frozen, slack, goals)
     - +0.613 (sign-off, routed)
     - 0.0
     - +4.791 (FF, function mode), +3.219 (FF, shift mode), sign-off
     - 0
     - 0 (router)
     - not recorded; 29 cells added, 0 moved, 0 removed, 7 resized, 198 nets rerouted
   * - 14
     - Version 2 sign-off, release run and hand-off (release 1.1)
     - full sign-off of version 2 (record, 29 passed), release run (30 passed), own checks and hand-off, on run 13's kept build
     - +0.613 (sign-off, routed)
     - 0.0
     - +4.791 (FF, function mode), +3.219 (FF, shift mode), sign-off
     - 0
     - 0 (router, sign-off)
     - 13,981.2 (sign-off)
   * - 15
     - Power breakdown of release 1.1 and the recovery margin
     - measurements on run 14's database, nothing built
     - +0.61 (release 1.1, flow session)
     - 0.0
     - not run
     - not run
     - not run
     - unchanged
   * - 16
     - Attempt 1: recovery stages at 5 ps with registers, on release 1.0's routed database
     - recovery, second recovery, registers, hold ECO, finish, GDS, power ratio
     - +0.4 (flow, routed, extracted)
     - 0.0
     - +12.1 (FF, function mode), +5.7 (FF, shift mode), flow
     - 0 (release 1.0's route)
     - 0 (release 1.0's route)
     - release 1.0's (no cell added)
   * - 17
     - Attempt 2: release 1.2 mapped without SLVT
     - finish and GDS; fails the synchroniser check; power ratio not measured (build folder lost with the machine)
     - -80.4 (placed); -32.3 at global route; +1.0 after the timing ECO, +2.0 finished (flow, routed, extracted)
     - -35.2 (placed)
     - +4.2 (flow, after the timing ECO)
     - 0
     - 0 (router)
     - 13,081.5 before placement (53.51%)
   * - 18
     - Attempt 3: attempt 1 with the leaf buffers outside the regional trees
     - leaf buffers, hold ECO, finish, GDS, power ratio, clock report
     - +0.4 (flow, routed, extracted)
     - 0.0
     - +12.1 (FF, function mode), +5.7 (FF, shift mode), flow
     - 0 (release 1.0's route)
     - 0 (release 1.0's route)
     - release 1.0's (no cell added)
   * - 19
     - Release 1.2 built from version 2's sources (attempt 4)
     - finish, corner timing, GDS and power ratio (12.3968% SS, 7.8481% TT); fails the synchroniser check and shift-mode hold at FF
     - -0.2 (placed); 0.0 at global route; +0.8 after the timing ECO; +1.2 finished (flow, routed, extracted)
     - -0.0004 (placed)
     - +6.6 (FF, function mode), -2.6 (FF, shift mode, 1 endpoint), flow
     - 0
     - 0 (router)
     - 13,077.6 before placement (53.50%)
   * - 20
     - Release 1.2 with the synchroniser stages barred, a slew pass and hold delay cells (attempt 5)
     - stages to the hold delay cell; its incremental detailed route stopped with DRT-1231 on an untouched pin, so no finish, timing, power ratio or own checks
     - -0.2 (placed, kept from run 19); 0.0 at global route; +0.1 after the timing ECO; +0.80 after the register step (recovery session)
     - -0.0004 (placed, kept)
     - +10.06 (FF, function mode), -1.78 (FF, shift mode, 1 endpoint) before the hold delay cell, recovery session
     - 0 (main route)
     - 0 (router, main route)
     - 13,077.6 before placement (53.50%)
   * - 21
     - Version 3 (release 1.3) through the whole flow (``runs/21_v3_build.rst``)
     - finish, corner timing, GDS, own checks and sign-off (attempt 1 stopped at a placed WNS of -169.6 ps, attempt 2's tree stage on RSZ-3006); sign-off fails ``clocks`` on clock-pin slew at TT (86.5 ps against 60 ps at 6 pins)
     - +1.6 (placed); +20.0 after the tree's repair; +0.1 at global route; -20.6 routed, +0.7 after the timing ECO and finished (flow, extracted)
     - 0.0 (placed)
     - +6.2 at FF in both modes, finished (flow, extracted)
     - 0
     - 0 (router)
     - 13,136.7 before placement (53.66%)
   * - 22
     - Release 1.3 from the tree stage, with the control tree's four far leaf buffers moved to their sinks (``runs/22_v3_build.rst``)
     - finish, corner timing, GDS, own checks, hand-off set and sign-off; sign-off fails only on run 21's pending row, under which nothing fails any more (clock-pin slew at TT 31.39 ps against 60 ps)
     - +1.6 (placed, kept); +19.0 after the tree's repair; -0.5 at global route; -26.5 routed, +0.3 after the timing ECO, +0.5 finished (flow, extracted); +0.549 sign-off
     - 0.0 (placed, kept)
     - +6.6 at FF in both modes, finished (flow, extracted); +6.551 sign-off
     - 0
     - 0 (router)
     - 13,136.7 before placement (53.66%)
   * - 23
     - Version 4 (release 1.4) through the whole flow, with the capture ends of the timing ECO and a capture-register hold swap (``runs/23_v4_build.rst``)
     - finish, corner timing, GDS, own checks, hand-off set and sign-off (SIGNOFF PASS, 28 passed)
     - -24.4 (placed, 1 endpoint); +20.0 after the tree's repair; +0.2 at global route; -21.1 routed, -14.4 after the release's timing ECO, +2.4 after the capture ends and finished (flow, extracted); +2.419 sign-off
     - -0.02 (placed)
     - +5.1 at FF in function mode and +0.6 in shift mode, finished (flow, extracted); +0.576 sign-off
     - 0
     - 0 (router)
     - 13,143.8 before placement (53.68%)

WNS and TNS are setup figures at the slow corner with ideal clocks, the SDC's
uncertainty and 5% derates, from each run's placement report. Run 4 was timed
on the synthesised netlist with the clocks, uncertainty and cell derates only.
Runs 5 to 8 give slack with propagated clocks after the tree, hold over both
corners. CI runs the flow through global
placement on every landing and does not appear here.
