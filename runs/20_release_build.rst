Run 20: release 1.2 with the synchroniser stages barred and hold delay cells (attempt 5)
========================================================================================

Run 20 is release 1.2's build in ``build/lp`` again, at eight threads, from
this run's commits (``a2946d4`` and ``233d04e``; the stages it ran read no file that later commits change), with three changes against
run 19, each at a cause that run 19 or a sign-off session on its database
showed:

- The repairs after the tree and at global route (the release's
  ``flow/tree_setup.tcl``, ``flow/shift_hold.tcl`` and
  ``flow/global_route.tcl``) run through ``flow/lp_wrap.tcl``, which bars
  ``DFFASRHQNx1`` in RVT and SLVT and stops a stage that changes a
  synchroniser stage's cell. In run 19 the setup repair after the tree took
  ``u_fb_crossing.u_write_pointer_sync.stage_2[3]`` to SLVT.
- The register and leaf steps give back a swap that drives a pin over the
  slew limit at SS. Sign-off's ``electrical`` check on run 19's database
  (below) failed 7 pins at 323 to 327 ps against 320 ps, all on the net of
  one register that the register step had taken to RVT
  (``u_capture_control.reference_beat[1]``; 269 ps before the swap).
- Hold delay cells on the routed database (``flow/lp_hold_buffers.tcl``) for
  the endpoints that the swap-only hold ECO leaves under the 5 ps floor at FF.

Stages before the tree were kept from run 19 by their digests (same inputs);
every stage from the setup repair after the tree on ran again:

::

  make lp-route
  make lp-final    (stopped at the hold delay cell's route, below)

Sign-off sessions on run 19's database
---------------------------------------

While run 20's detailed route ran, ``signoff run`` with ``--only`` read run
19's database (``-j 6`` to ``-j 2``, each into a folder of its own), to find
what else release 1.2's build must mend before its full sign-off. None of
these is a sign-off of anything:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result on run 19
   * - structure, placement, crossings, grid, macros, parasitics, corners, power
     - pass (``antenna`` not applicable: the kit has no antenna rules)
   * - electrical
     - fail: slew at SS over 0.32 ns at 7 pins in both modes, worst 0.3272 ns at
       ``u_capture_memory.reference_write_lane[2][30]$_DFF_P_/SI``
   * - slack
     - fail: hold in shift mode at FF, -2.567 ps at ``u_request_sync.stage_1/D``,
       1 of 19,316 endpoints (run 19's known miss)
   * - clocks, sdc, constrained, exceptions
     - pass
   * - equiv, lvs, routing, ir, drc
     - pass

The first session was stopped after these results, with its ``routing``
check unfinished, when the detailed route's memory grew; ``routing`` passed
in a later session. A timing session of run 19's ``5_3_eco.odb`` with its
extraction gave 268.8 ps at the first pin before the register step, so the
register step's swap caused the slew misses. ``rtl``, ``gatesim``, ``size``,
``goals`` and the project checks were not run on run 19's database.

Synthesis to the timing ECO
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 20
     - Run 19
   * - After the tree / after its repair
     - -33.0 ps (277 endpoints) / +20.0 ps (0); 26 stages unchanged
     - -33.0 ps (277) / +20.0 ps (0); one stage to SLVT
   * - Shift-mode hold at FF, before / after its repair
     - -67.0 ps (53) / +15.0 ps (0)
     - -67.0 ps (53) / +15.0 ps (0)
   * - Global route
     - 0.0 ps, 0 endpoints; hold +10.4 ps; no overflow
     - 0.0 ps, 0 endpoints; hold +10.4 ps
   * - Detailed route
     - 0 violations, 1 h 42 min, peak 32.1 GB
     - 0 violations, 1 h 55 min, peak 32.2 GB
   * - Timing ECO, before
     - -5.8 ps, 8 endpoints, SLVT 23.30%
     - -6.2 ps, 17 endpoints, SLVT 23.30%
   * - Timing ECO, after
     - +0.1 ps, 52 cells to SLVT, SLVT 23.34%
     - +0.8 ps, 89 cells, SLVT 23.38%

Each wrapped stage's log says that the 26 stages were unchanged when the
stage wrote its database.

Recovery stages
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Run 20
     - Run 19
   * - after the timing ECO, leakage at SS
     - 1.9603 mW
     - 1.9624 mW
   * - release's recovery at 5 ps
     - 1.2569 mW; 17,670 swaps; setup +0.1 to +0.4 ps
     - 1.2616 mW; 17,649 swaps
   * - second recovery
     - 1.0891 mW; 6,017 swaps (1 given back for slew); setup +0.77 ps
     - 1.0918 mW; 5,973 swaps
   * - registers
     - 6,152 of 9,240 candidates; 2 given back for slew, no slew violator left; setup +0.80 ps
     - 6,133, no slew pass (7 violators at sign-off)
   * - leaf buffers outside the regional trees
     - 151 at SS, 149 kept after shift-mode hold at FF
     - 151, 149 kept

At TT the release's recovery took the session's leakage from 0.2931 to
0.1748 mW. After the register step shift-mode hold at FF was -1.83 ps at one
endpoint (-9.99 ps before it), and -1.78 ps after the leaves.

Hold ECO and hold delay cells
-----------------------------

The swap-only hold ECO chose no swap in either mode (``5_5_hold_eco_choose_*``),
and its four checks passed. The hold delay step then read the database with
every swap (``5_5_hold_swaps.odb``) and the recovery's extraction, one mode a
session at FF:

::

  choose func fast: 0 cells, 0 endpoints short, ... worst_hold_slack_ps 10.06
  u_request_sync.stage_1$_DFF_PN0_/D -1.78 ps: HB1xp67_ASAP7_75t_R, 10.70 ps, lifted
  choose shift fast: 1 cells, 0 endpoints short, ... worst_hold_slack_ps 10.06
  cell lp_hold_117356 HB1xp67_ASAP7_75t_R 58.806 115.020
  touched nets 1: net17004

HB1 lifts the endpoint by 12.5 ps in the choosing session, which times the
new cell's two nets without wires; the 5 ps guard above the floor stands for
them. The edit step placed the cell beside the synchroniser stage (0.5 um of
legalisation in the trial on run 19's database, which chose HB2 for -2.57 ps)
and took the wires of the one net whose pins changed. The trial on run 19's
database also showed the detailed route's cost: it reads all 997,367 guides,
takes 9 to 14 minutes for pin access, and each of its passes sweeps the whole
die, as the first detailed route does, at 17 to 30 GB, so it cannot run beside
another detailed route on this machine. Run 20's route stage of the hold delay cell stopped with an error, and with
it ``make lp-final``:

::

  [INFO DRT-0199]   Number of violations = 115.
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 90% with 115 violations.
  [ERROR DRT-1231] Pin u_estimation_engine.u_fractional_delay.carry_rows_imag\[26\]$_DFFE_PP_/SI does not have access point
  make: *** [lp.mk:178: lp-hold-buffers] Error 1

Pin access took 9 minutes, the first pass over the die 29 minutes (peak
31.9 GB) and ended with 115 violations (where they lie was not read), and the
second pass stopped after 26 minutes, about an hour into the stage. The pin
belongs to net ``_044232_``, a scan-shift net of three pins at about (186,
85) um, 130 um from the new cell at (58.8, 115.0) um; the edit did not touch
it. So the router, rerouting a region of the die, found no access point left
for a pin whose neighbours' wires it kept. No database was written, and the
finish did not run. A second attempt that also takes the wires of such a
net before the detailed route, and repeats while the router names another,
is the next step; each attempt costs about an hour of this machine with
nothing else beside it. ``scripts/lp_hold_route.sh`` (committed after the
error, not yet run to the end) does that, and the stage now runs through it.
A session that loaded the edited database with a stand-in for the detailed
route took the wires of ``_044232_`` (8 guides kept) and wrote the database,
and stopped on a list line that does not parse; the list for run 20's edited
database holds the pin above, in the build folder.

Finish and timing
-----------------

Not run: the finish, the corner timing and the GDS wait for the hold delay
cell's route. ``make lp-timing-floor`` will then read the finished
timing of each mode at each corner. On run 19's database it fails as it must
(hold -2.6 ps at FF in shift mode against the 5 ps floor), and
``make lp-timing-floor-fails`` fails a hold floor of 1 ns on the same report.

Power and clock
---------------

Not measured (``make lp-power-ratio`` waits for the finish).

Own checks
----------

Not run on run 20's database, which has no finish. The new checks of this run were each seen
to fail on a bad input:

- ``make lp-wrap-fails``: the wrapper stops a script that moves
  ``core_obs_rst_sync_n`` from LVT to RVT before it writes its database
  (run on run 19's ``4_cts.odb``);
- ``make lp-timing-floor-fails`` and ``make lp-timing-floor`` on run 19's
  database (above), and the CI case on made-up reports;
- ``make lp-synchronisers-fails``'s new form on run 19's database names
  ``u_fb_crossing.u_write_pointer_sync.stage_1[0]`` in the database's
  escaped form (``stage_1\[0\]``) and the fixed check fails it, where the
  previous check, run on the same input, did not; on run 19 the twin stops
  with "failed for another reason", as it should, since run 19's netlist has
  a third failing stage.

Files
-----

``runs/20_make_excerpt.txt`` holds the output of ``make lp-route`` and
``make lp-final`` to the route stage's error, without their timing report
tables. There is no layout picture of run 20, since the finish did not run.

Not run in this run
-------------------

- The rest of this run after the route stage's error (finish, corner timing,
  GDS, ``make lp-synchronisers``, ``make lp-timing-floor``, the power ratio
  and the own checks). The stages before it are kept by their digests.
- Sign-off (``make lp-signoff LP_SIGNOFF_ARGS="--record -j 12"``),
  ``--release`` and ``make lp-handoff``.
- ``make lp-clock-compare`` and the hand-off comparison, which read release
  1.1's build folder; release 1.0 and release 1.1 were not rebuilt in this
  session, since their detailed routes (about 2 hours and 1 hour at 30 GB)
  could not run beside release 1.2's.
