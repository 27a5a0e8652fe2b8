Run 19: release 1.2 built from version 2's sources (attempt 4)
==============================================================

Run 19 is release 1.2's own build in ``build/lp``, from synthesis of version
2's sources to the GDS, at eight threads, from a checkout of this run's
commit (``LP_MAPPING_FLAVOURS`` at its new default of all three flavours):

::

  make lp-final
  make lp-power-ratio POWER_THREADS=4

The machine that held runs 15 to 18's build folders was replaced before this
run, so every stage ran from the committed files into an empty build folder.
Attempt 2's build (run 17) was lost with it, before its power ratio was
measured.

Choice of mapping
-----------------

Release 1.2 maps as the release does, with ABC given all three flavours.
Attempt 3 (run 18) met both ratio targets with that mapping and the recovery
stages on release 1.0's netlist. Attempt 2 (run 17), mapped without SLVT,
missed the specification's placed-timing target (-80.4 ps against -47 ps),
and the repairs of placement or the tree took three synchroniser stages to
SLVT, which the release's stage scripts give no means to prevent and which
release 1.2's synchroniser rule (review row P5) does not allow.

Synthesis to the timing ECO
---------------------------

Synthesis gives the same netlist as version 2's (101,133 cells, 18,594.3 um2
with the banks; 11,916 LVT, 66,393 RVT and 22,806 SLVT cells). Every later
stage is the release's, unchanged:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 19 (version 2)
     - Release 1.0 (run 12, version 1)
   * - Placement, ideal clocks
     - -0.2 ps, 2 endpoints, -0.4 ps
     - +0.3 ps
   * - After the tree / after its repair
     - -33.0 ps (276) / +20.0 ps (0)
     - -34.0 ps (222) / +19.9 ps (0)
   * - Shift-mode hold at FF, before / after its repair
     - -67.0 ps (53) / +15.0 ps (0)
     - -66.8 ps (50) / +14.4 ps (0)
   * - Global route
     - 0.0 ps, 0 endpoints; hold +10.4 ps
     - -0.5 ps, 2 endpoints; hold +10.3 ps
   * - Detailed route
     - 0 violations, 1 h 55 min, peak 32.2 GB
     - 0 violations
   * - Timing ECO, before
     - -6.2 ps, 17 endpoints, SLVT 23.30%
     - -4.7 ps, 12 endpoints, SLVT 23.62%
   * - Timing ECO, after
     - +0.8 ps, 89 cells to SLVT, SLVT 23.38%
     - +0.4 ps, 27 cells, SLVT 23.64%

The release 1.0 column repeats run 12's figures. Release 1.0's stages were
also run again here from the main branch's head into ``build/flow`` up to
global route, beside this run, and gave run 12's figures again (placement
+0.3 ps, tree -34.0 ps at 222 endpoints to +19.9 ps, global route -0.5 ps at
2 endpoints); its detailed route was stopped, so release 1.0 and release 1.1
have no routed database on this machine yet.

Recovery stages
---------------

The leakage is the recovery session's sum at SS over the cells at their
static state, as in runs 16 and 17:

.. list-table::
   :header-rows: 1

   * - Step
     - Run 19 (mW)
     - Attempt 1, run 16 (mW)
     - Swaps (run 19)
   * - after the timing ECO
     - 1.9624
     - 2.0024
     - 89 to SLVT
   * - release's recovery at 5 ps
     - 1.2616
     - 1.2950
     - 17,649; setup +0.8 to +1.0 ps
   * - second recovery
     - 1.0918
     - 1.1248
     - 5,973; setup +1.20 ps, no slew violation
   * - registers
     - not summed
     - not summed
     - 6,133 of 9,240 candidates (SLVT or LVT flops, synchroniser stages left out); setup +1.23 ps
   * - leaf buffers outside the regional trees
     - not summed
     - not summed
     - 151 of 161 at SS, 149 kept after shift-mode hold at FF

At TT the release's recovery took the recovery session's leakage from
0.2935 to 0.1755 mW.

Hold at FF in shift mode is the open item of this run. The routed database
that leaves the timing ECO already misses it at one endpoint, by -10.71 ps
(``make`` output of the register step, confirmed by a timing session of
``5_3_eco.odb`` with ``5_3_eco_before.spef`` at FF in shift mode):

::

  u_ring_node.request$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)   clock at 103.17 ps
  -> hold17003 (HB4xp67, R) -> _182175_ (INVx1, R) -> hold17004 (HB4xp67, R)
  -> u_request_sync.stage_1$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_L)
     arrival 238.01 ps, capture clock 229.92 ps, hold 11.29 ps, slack -10.71 ps

In shift mode the ``ring_clk`` tree's register (103 ps of insertion) launches
into the first stage of the request synchroniser on the ``core_clk`` tree
(230 ps). The shift-mode hold repair at placement had left +15.0 ps there;
the routed parasitics took 25 ps of it. The register step took the launching
register to RVT, which raised the slack to -2.54 ps, and the leaf step left
it at -2.57 ps. The hold ECO then had nothing to swap: the register that
launches the path has no slower flavour, and the stage it captures in is a
synchroniser, which keeps its cell. Its checks pass, since every mode and
corner is no worse than without the swaps, so the build went on to the
finish with this miss, which breaks the flow's 5 ps margin and hold itself.
The fix has to lengthen the data path at that endpoint on the routed
database (a delay cell and a local route), which neither the release's
stage scripts nor release 1.2's do yet.

Finish and timing
-----------------

The finish, the corner timing (one mode and corner a session, extracted
parasitics of ``6_final.spef``) and the GDS ran on the hold ECO's database:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - function, SS
     - +1.2
     - +26.4
   * - function, FF
     - +246.4
     - +6.6
   * - shift, SS
     - +4,629.8
     - +26.4
   * - shift, FF
     - +4,769.2
     - -2.6 (1 endpoint)

Function mode keeps the flow's 5 ps hold margin at FF (release 1.1: +4.8
ps); shift mode misses hold itself at the endpoint above (release 1.1: +3.2
ps).

``make lp-synchronisers`` then failed, and with it ``make lp-final``:

::

  FAIL u_fb_crossing.u_write_pointer_sync.stage_2[3]$_DFF_PN0_: DFFASRHQNx1_ASAP7_75t_L after synthesis, DFFASRHQNx1_ASAP7_75t_SL in build/lp/6_final.v
  synchroniser stages: 26, each checked in build/lp/6_final.v; 29993 swaps in 7 lists, none may name a stage
  SYNCHRONISER CHECK FAIL: 1 synchroniser stages changed

Reading the stages' cells in each saved database places the change: all 26
are LVT in ``3_place.odb``, ``4_1_tree.odb`` and ``4_cts.odb``, and one is
SLVT from ``4_cts_setup.odb`` on, the output of the release's setup repair
after the tree (``flow/tree_setup.tcl``, ``repair_timing -setup``), which may
change a cell's flavour. So the release's mapping does not keep the stages
from the repairs either, on version 2's netlist; release 1.0's and release
1.1's databases pass the check because their repairs happened to leave the
stages alone. Release 1.2 must keep these 26 cells from every repair from the
floorplan on. A dont_touch mark on them would, by the note in ``flow/place.tcl``
(RSZ-3006), stop the buffering of their input nets, where the shift-mode
hold buffers sit; this was not tried. The means planned is to bar the other
flavours of DFFASRHQNx1 from the repairs; the release's stage scripts
take their barred cells from ``flow/common.tcl``, which may not change, so
this needs release 1.2 stage scripts of its own for the repairs.

Power and clock
---------------

``make lp-power-ratio POWER_THREADS=4`` on ``6_final.*`` (full report in
``runs/19_power_ratio.txt``) meets every power target of release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Attempt 3 (run 18)
     - Release 1.1
     - Release 1.2 target
   * - Idle-to-full ratio at SS
     - 12.3968%
     - 12.7771%
     - 14.8478%
     - at most 13.0%
   * - Idle-to-full ratio at TT
     - 7.8481%
     - 8.2257%
     - 8.5561%
     - at most 8.5561%
   * - Idle / full-load power at SS (mW)
     - 3.4274 / 27.6477
     - 3.5695 / 27.9371
     - 4.3201 / 29.0961
     - full not above 29.096
   * - Idle / full-load power at TT (mW)
     - 2.5741 / 32.7986
     - 2.7242 / 33.1185
     - 2.8779 / 33.6357
     - full not above 33.636
   * - SLVT cells in the power session
     - 8,084 of 108,043
     - 8,239 of 108,085
     - 13,123
     - share at most 32%

The clock report and the insertion comparison with release 1.1 were not run
(release 1.1's build folder is not on this machine).

Own checks
----------

None ran. The build fails the synchroniser check and shift-mode hold at FF,
so it cannot be release 1.2's database, and the own checks wait for the
build that mends both.

Files
-----

``runs/19_make_excerpt.txt`` holds ``make lp-final``'s output without its
timing report tables, and ``runs/layout_lp_run19.png`` the layout picture of
``6_final.odb`` that the finish writes.

Not run in this run
-------------------

- Sign-off (``make lp-signoff LP_SIGNOFF_ARGS="--record -j 12"``): the
  build fails two of release 1.2's conditions, and its ``rtl`` check alone
  took 5,548 s on release 1.1 (run 14).
- ``make lp-clock-compare`` and the hand-off comparison: both compare with
  release 1.1's build folder, which this machine does not hold yet.
- ``--release`` and ``make lp-handoff``.
