Rebuild from the committed files, and a timing ECO
===================================================

The build folder of run 7, with its routed database and its sign-off
reports, was lost with its machine. This run rebuilds the same RTL from the
committed files on a new machine into ``build/flow-r8``, with the flow
changes that run 7's sign-off called for, and adds the timing ECO stage.

Rebuild to placement
--------------------

``make place BUILD=build/flow-r8 THREADS=6`` (the thread count of run 7)
repeated run 7 exactly: 101,027 cells and 18,628.9 um2 after synthesis,
53.59% over the L, 16 chains (13, 2 and 1 by domain) with 5 lockup latches,
and a placed setup slack of +2.4 ps at SS with ideal clocks and no
violating endpoint.

Changes after placement
-----------------------

Each answers an item of run 7's sign-off:

- ``obs_clk`` port registers 57.0 ps apart against 47.05 ps: the clock
  stage balances the leaves of the ``obs_clk`` tree against their own median,
  leaving out the leaf that clocks the feedback storage gate (a first trial
  delayed that leaf too, and the whole storage subtree moved with it, seven
  rounds of 14.3 ps).
- ``scan_clk`` without a port buffer: a BUFx4 SLVT buffer at the pin
  (``insert_buffer`` appends a number to the names that it is given, which
  the first trial did not expect).
- 52 pins over the slew limit: 20% slew and capacitance margin in the
  global-route repair, and a second electrical repair after the hold repair.
- setup -80.3 ps routed: the ECO stage swaps the logic cells of failing
  paths to SLVT on extracted parasitics (``flow/eco.tcl``). Its trial on a
  tree database of this build, with placement parasitics, took -269.4 ps to
  +1.3 ps with 3,955 swaps, SLVT share 22.55% to 26.26%. The first trial
  crashed (signal 11 in ``PathExpanded``): a hold-slack query had freed the
  setup paths; the stage now gathers the paths' pins first.

Two margin changes were tried and taken back, judged at global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers added
     - Setup at global route (ps)
   * - shift-mode hold margin 50 ps, global-route hold margin 20 ps
     - 1,602 (shift stage), 2,728 (global route)
     - -333.9 (TNS -49.2 ns, 920 endpoints)
   * - shift-mode hold margin 50 ps, global-route hold margin 10 ps
     - 1,602 (shift stage), 12 (global route)
     - -320.2 (TNS -48.7 ns, 925 endpoints)

The worst paths of both ran from ``ref_data`` inputs into their port
registers through up to five HB4 delay cells::

    ref_data[122] (input)                ref_data_port[122]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) -333.88

The shift stage repairs with the shift mode's constraints alone, so it took
every shift-mode path under 50 ps as a miss (1,422 endpoints), the
functional input paths among them, whose setup it does not see. A
global-route margin above the tree stage's 15 ps took every path left
between 15 and 20 ps as a miss. Both margins went back to run 7's (15 ps and
10 ps), and both trial routes were stopped before detailed routing had
run two minutes.

Tree, global route and detailed route
-------------------------------------

``make views BUILD=build/flow-r8 THREADS=12``, with the margins of run 7:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Setup after the tree (ps), TNS (ns), endpoints
     - -36.6, -1.7
     - -36.6, -1.7, 174
   * - Hold after the tree (ps)
     - +13.0
     - +13.0
   * - Balance buffers (``core_clk`` and ``obs_clk``)
     - 201
     - 260
   * - ``obs_clk`` leaf means after balance (ps)
     - not balanced
     - 188.1 to 213.0
   * - Shift-mode hold before / after its stage (ps), buffers
     - -136.0 / +15.0, 121
     - -116.8 (185 endpoints) / +15.0, 373
   * - Setup at global route (ps), TNS (ns), endpoints
     - -71.8, -17.7, 786
     - -71.4, -18.5, 854
   * - Hold at global route (ps)
     - +11.4
     - +10.1
   * - Overflow
     - 0
     - 0 (M2 44.5%, M3 42.4%)
   * - Detailed route
     - 0 violations, 1 h 10 min, peak 33 GB
     - 0 violations, 27 min, peak 33 GB

The own clock report on the global-route database (placement parasitics)
read the same ``core_clk`` figures as run 7: skew 71.6 ps at SS and 47.3 ps
at FF, largest insertion 231.8 ps at flops and 218.0 ps at memories, gate
spread 0.0 ps, CLOCK REPORT PASS at both corners.

Timing ECO
----------

``flow/eco.tcl`` on the routed database, extracted parasitics at both
corners (``08_eco.txt``)::

    before: worst_setup_slack_ps -93.1 total_negative_slack_ps -13944.2 violating_endpoints 647 worst_hold_slack_ps -3.0 hold_violating_endpoints 4
    cells swapped: 2177
    after: slvt_share_pct 25.43
    after: worst_setup_slack_ps -12.0 total_negative_slack_ps -18.5 violating_endpoints 2 worst_hold_slack_ps -3.0 hold_violating_endpoints 4

The two endpoints left (``scale_product[1][37]`` and ``[39]`` of the
solver, -12.0 and -6.5 ps) run through cells that are all SLVT already, so
the fifth round found nothing to swap; they need sizing or a buffer, which
the ECO stage does not do. The hold figure did not move: every swap kept
25 ps of hold slack.

The first finish wrote the ECO database from the session that had
extracted parasitics, and extraction drops the router's patches. Its
sign-off (``08_signoff_first_finish.txt``) found 12 wires of the database
missing from the GDS, 28,248 V1 enclosure faults in the DRC windows and
27,418 M2 minimum-area and 10,568 corner-spacing faults in the routing
check. The swaps are now applied to the routed database in a session of
their own (``flow/eco_apply.tcl``), and the finish was made again from it
(``08_final_timing.txt``): -12.0 ps setup (2 endpoints, TNS -18.5 ps), hold
-3.0 ps at 4 endpoints (two memory write-data inputs and two scan inputs).
The picture ``layout_route.png`` is this finish.

Full sign-off
-------------

``signoff run signoff/dpd_observer.toml -D build=build/flow-r8 --record -j 12``
on the second finish (``08_signoff_excerpt.txt``; ``runs/signoff.csv`` holds
the figures it recorded) ended in SIGNOFF FAIL with 20 checks passed: lock,
size, structure, design, bench, crossings, coverage, equiv, placement, lvs,
parasitics, macros, corners, drc, exceptions, constrained, sdc, mutants,
routing and goals. Six more (gatesim, grid, power, ir, clocks, record)
failed only on their pending rows, which had outlived their misses; the
rows are removed. ``clocks`` now passes the port register skew that run 7
missed for ``obs_clk``, and ``crossings`` passes 13 of 13 items with the
crossing entries named as the per-unit netlist names its registers. Three
checks stay open, each with a row in ``signoff/pending``:

- slack: setup -12.0 ps at SS (2 endpoints in the solver, whose cells are
  all SLVT already); functional hold -3.0 ps at FF into memory write data
  (5 endpoints) and -2.4 ps at SS at ``scan_in[6]``; shift-mode hold
  -32.1 ps at FF (135 endpoints) and -20.2 ps at TT (66), from the
  feedback storage into its read registers.
- rtl: 531 of 9,350 registers differ or stay unproved. The ring node's
  15-by-8 stage array is named as two flat words in the netlist
  (``stage_data[0][0..63]``, ``[1][0..55]``) and by entry and bit in the RTL
  as sign-off reads it (``stage_data[14][7]``); 56 of its bits find no
  partner, and the 12 registers that differ in the random runs all lie
  behind it. The other 519 were not traced one by one. ``equiv`` (netlist
  against synthesis) and ``gatesim`` pass on the same netlist.
- electrical: 8 pins over the slew limit in both modes, at most 0.337 ns
  against 0.32 ns, at the clock muxes' select inputs on the ``scan_mode``
  net, which the clock wrappers keep from repair (run 7: 52 pins, 0.459 ns).

Own checks on the same build (each with its ``-fails`` twin failing as it
must): four-state simulation, scan shift through 16 of 16 chains on the
routed netlist, the clock report (skew 42.0 ps at SS and 40.6 ps at FF,
largest insertion 309.4 ps at flops and 309.3 ps at memories, gate spread
0.6 ps; ``08_clock_report_SS.txt``), the SLVT share (25.4%), the floorplan
and scan check on the placed database, and the idle-to-full power ratio
(idle 5.3585 mW, full 35.7509 mW, 14.99% against 15%). The floorplan check
first failed every scan flop, since it wanted ``scan_en`` itself on the
scan enables and the placement buffers it; it now traces the port through
buffers. The power ratio first failed to build its gate-level bench (no
model of the SDFHx2 to x4 flops that the placement sizes up to) and then to
link the netlist in its timing session (this OpenROAD wants a technology
view first; it now reads the routed database).

Findings for the next pass
--------------------------

- The shift-mode hold misses are invisible to the flow's own shift-mode
  sessions: ``scan_en`` holds the test enable of every clock gate at 1 in
  that mode, and OpenSTA then passes no rising edge through the gate, so
  the storage registers behind the feedback gate go untimed, while
  sign-off times them. A trial on this build with the gates' test enables
  set to 0 in the shift session alone read -67.4 ps at FF at 142 endpoints
  (the flow had read +1.1 ps); slowing cells to RVT there gained 3 ps, as
  the paths' cells are mostly RVT already. The fix belongs in the shift-mode
  hold stage before routing (delay cells), and was not run.
- The same trial slowed three cells to RVT for the functional hold misses
  and mended the two scan-input endpoints; the memory write-data misses
  have no logic cell to slow. Not in the committed flow, since the routed
  build would have needed another finish and sign-off.
- The last two setup endpoints need sizing or a buffer (a BUFx2 driving 8
  loads on the path), which the swap-only ECO does not do.
- The ``rtl`` check needs the ring node's stage array named alike in the
  netlist and in the RTL (a packed array, or names kept through mapping).
  That is an RTL or synthesis change with a report behind it, and needs a
  new synthesis and layout.

With the pending rows removed, ``signoff run ... --only
grid,clocks,ir,power,gatesim,rtl,slack,electrical -j 12 --out
build/signoff8c`` on the same build passed grid (7 of 7), gatesim (24 of
24), power (6 of 6), ir (2 of 2) and clocks (16 of 16), and left rtl, slack
and electrical open on their rows (SIGNOFF PARTIAL, as --only leaves checks
out). CI on a fresh clone of the landing commit, with an empty HOME and
three cores, gave ``5 passed, 0 failed``.
