Run 23: release 1.4, version 4 through the whole flow
=====================================================

Run 23 builds version 4 in ``build/v4`` with ``make v4``. Version 4 is
version 3 with no sample or block of an aborted capture left in the engine.
A ``DISARM`` taken while the CORDIC vectored a valid block's correlation left
that vectoring in the CORDIC's stages and the block's valid flag in the
correlator, both cleared only by reset. When the next processing opened the
engine gate, the vectoring finished after ``start`` and loaded the aborted
block's phase, so a capture whose first blocks were not valid logged and
rotated by that phase, and ``PHASE`` read it after a capture with no valid
block (review row V3). Release 1.1 has the same fault, since neither the
CORDIC nor the correlator changed after it.

The mend (``v4/rtl.patch``) clears the CORDIC's valid and vectoring flags,
the multipliers' issue flags and the product scheduler's tag copies with an
abort, as the sample tags already were, and the correlator's block flags
with ``start``. The estimation loop's schedule is unchanged.

Test
----

The bench run ``abort_phase`` (``v4/tb.patch``, after ``ring_resets`` in the
bench's list) takes a ``DISARM`` in each cycle from 6 to 22 of block 3's
estimation loop of a ``v3/narrowband`` capture, each followed by the
generated case ``v4/silent_after_abort`` (no valid block, from the
coefficients after block 2). On version 3's RTL with version 4's testbench
and cases it fails for the seven take cycles 9 to 15 at two and at four
multipliers, 896 of 7,819 checks (``runs/23_abort_phase_excerpt.txt``):

::

  [346943356 ps] CHECK FAILED: PHASE b11d, expected 0000, after a DISARM in cycle 9 of block 3
  [348593356 ps] CHECK FAILED: frame 1370 ( read 0x0108): expected 04020000 got 0402b11d under mask ffffffff
  BENCH FAIL: 896 of 7819 checks failed

On version 4 it passes at both counts. ``signoff run
signoff/dpd_observer_v4.toml --only lock,design,bench,coverage,mutants -j 4``
on version 4's copy passed every check: 18 of 18 bench items, 99.55% of
lines and 98.87% of branches, 28 of 30 mutants caught and 19 of 20 in
control logic. The bench's runs took 19.7 s of RTL simulation together
against 40 s.

Stages
------

Every stage ran at eight threads. Synthesis gave 101,454 cells (version 3:
101,486) and the same 9,353 registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Run 22 (release 1.3)
   * - Placement, ideal clocks
     - -24.4, 1 endpoint (a multiplier's operand to its partial sum)
     - not timed
     - +1.6
   * - After the tree (propagated clocks, placement parasitics)
     - -43.0, 270 endpoints
     - +14.7
     - -33.4, 208 endpoints
   * - Setup repair after the tree
     - +20.0
     -
     - +19.0
   * - Shift-mode hold repair at FF
     -
     - -54.5 at 50 endpoints, then +15.0
     - -87.7, then +14.9
   * - Global route
     - +0.2
     - +10.1
     - -0.5
   * - Detailed route
     - 0 violations, 45 min, peak 32.4 GB
     -
     - 0 violations, 46 min
   * - Timing ECO (swaps to SLVT)
     - -21.1 at 15 endpoints, then -14.4 at 2 with 83 swaps
     - +2.2
     - -26.5, then +0.3 with 131 swaps
   * - Capture ends (``flow/v4_eco.tcl``)
     - +2.4 with 5 more swaps
     - +2.2
     - not run
   * - Leakage recovery at 5 ps
     - +2.4; 18,789 swaps, leakage at SS 2.0250 to 1.2706 mW
     - +2.2
     - 17,424 swaps, 1.9677 to 1.2740 mW
   * - Hold ECO
     -
     - 20 launch swaps in function mode (+2.18 to +5.06 at FF), 1 capture swap in shift mode (-1.93 to +0.58 at FF); check passed in both modes at both corners
     - 0 swaps

The tree stage moved no leaf buffer, since no clock pin was over 60 ps at SS
on placement parasitics. Global route had no overflow on any layer
(841,249 um of wire).

The timing ECO
--------------

The release's ECO stopped at two endpoints whose paths were SLVT already:

::

  u_estimation_engine.u_sample_reader.tag_last[21]$_SDFF_PP0_/QN ... u_rls_update.g_multiplier[4].u_partial_products.live_sum[6]$_DFFE_PP_/D  -14.45
  u_estimation_engine.u_sample_reader.tag_last[21]$_SDFF_PP0_/QN ... u_rls_update.g_multiplier[4].u_partial_products.live_sum[13]$_DFFE_PP_/D -13.34

Both run from the tag that selects the RLS gain step's operands, through an
OAI21x1 and an AOI21x1 at x = 39 um that each drive 48 um of wire to cells at
x = 81 to 87 um (12.0 and 11.9 fF, 129 and 103 ps of slew, 56 and 60 ps of
delay). Neither gate has a larger size in the library, and a buffer would
need new wires, which the routed-database stages avoid. ``flow/v4_eco.tcl``
therefore works on the capture end (``doc/flow.rst``, Version 4 build). Its
account in ``5_3_eco.txt``:

::

  register ...g_multiplier\[4\]...live_sum\[6\]$_DFFE_PP_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, endpoint -10.45 ps
  leaf clkbuf_leaf_69_solver_clk ..., 20 registers: BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L, endpoint -10.45 to -4.43 ps
    floors: hold 11.32 ps at the inputs, setup 28.00 ps at the outputs
  leaf clkbuf_leaf_69_solver_clk ..., 20 registers: BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, endpoint -4.43 to 5.78 ps
    floors: hold 7.17 ps at the inputs, setup 15.38 ps at the outputs
  leaf clkbuf_leaf_68_solver_clk ..., 20 registers: BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, endpoint -3.92 to 6.19 ps
  round 2: capture registers of the failing endpoints: 1
  register ...g_multiplier\[0\]...live_sum\[11\]$_DFFE_PP_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, endpoint 5.30 ps
  after the ends: worst_setup_slack_ps 2.4 total_negative_slack_ps 0.0 violating_endpoints 0

The third register came from the second round: the first two registers on
SLVT load their input nets more, and ``live_sum[11]`` of another multiplier
went just under 0 (-0.03 ps).

Run 23 took three passes from the timing ECO on, with every earlier stage
kept. The first ran the release's stages only and finished at -12.9 ps at
SS after the recovery (``build/v4_run23a``, not a release). The second ran
a first version of the wrapper with a hold floor of 10 ps at the leaf's
register inputs, which undid leaf 69's RVT step at 7.17 ps and left
-4.5 ps; it was stopped in its recovery. The third is the build above, with
the hold ECO's floor of 5 ps and the rounds. The first pass also showed a
shift-mode hold miss at FF that the release's hold ECO cannot mend:

::

  Startpoint: scan_in[13] (input port clocked by scan_clk)
  Endpoint: obs_core_reset_delay_n[0]$_DFF_P_
       1    0.5    4.7   11.9  198.8 v input11948/Y (BUFx2_ASAP7_75t_R)
       1    5.2   18.4   15.5  214.3 v scan_input_delay_514019/Y (BUFx2_ASAP7_75t_R)
       1   10.3   18.6   24.4  238.7 v wire17984/Y (BUFx4f_ASAP7_75t_R)
                                -1.9   slack (VIOLATED)
  round 1: obs_core_reset_delay_n[0]$_DFF_P_/SI -1.86 ps, launched at scan_in[13], not a register pin

Every cell of the path is RVT, and no register launches it.
``flow/v4_hold_eco.tcl`` takes the capturing register to RVT, whose hold
time is shorter, and the endpoint went to +0.58 ps, timed again by the hold
ECO's checks in both modes at both corners.

Finish
------

Timed one mode and corner a session on the extracted parasitics
(``6_timing_*.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - ``func``, SS
     - +2.4
     - +24.7
   * - ``func``, FF
     - +252.1
     - +5.1
   * - ``shift``, SS
     - +4,645.7
     - +24.7
   * - ``shift``, FF
     - +4,785.2
     - +0.6

``runs/layout_v4.png`` is the finished layout, reduced to 1,000 by 1,000
pixels.

Own checks and hand-off set
---------------------------

``make v4-own-checks POWER_THREADS=4`` on the finished build, beside the
sign-off, passed all 15.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 22 (release 1.3)
   * - Idle-to-full standard-cell power at SS
     - 14.2820% (idle 4.169 mW, full 29.188 mW)
     - 13.9843%
   * - Idle-to-full standard-cell power at TT
     - 8.4974% (idle 2.887 mW, full 33.975 mW)
     - 8.1625%
   * - Largest ``core_clk`` insertion, SS / FF
     - 322.4 / 228.4 ps (macros 326.0 / 229.0 ps)
     - 311.2 / 215.7 ps
   * - ``core_clk`` skew, SS / FF
     - 58.7 / 50.9 ps
     - 43.7 / 45.1 ps
   * - Spread of the four gates' arrivals, SS / FF
     - 0.3 / 0.3 ps
     - 0.3 / 0.4 ps
   * - SLVT share
     - 10.0% (10,925 of 108,799)
     - 10.5%
   * - Scan chains
     - 16 of 16 shift, 9,327 flops
     - the same
   * - Synchroniser stages
     - 26 on their synthesised cell, named in none of 18,898 swaps in 4 lists
     - 26, none of 17,555

The skew at SS lies between the capture region's latest arrival (322.4 ps)
and the control region's earliest (267.3 ps). The solver region, which holds
the two slowed leaves, reaches 298.0 ps.

``make v4-handoff`` wrote the hand-off set. Its first attempt ran before the
power-ratio check had written its report and stopped on the missing report
(``HANDOFF POWER CHECK FAIL``); the second passed the abstract, SDC and
power-report checks. The shift-mode hold at FF reads 0.036 ps in the SDC
check's session against 0.6 ps in the flow's corner timing and 0.576 ps at
sign-off. Against release 1.3's set (``runs/23_handoff_compare.txt``) the
abstract is byte for byte the same, both SDCs keep their budgets, and the
timing models' tables moved by up to 192 ps at SS (``scan_in[10]``).

Sign-off
--------

``signoff run signoff/dpd_observer_v4.toml -D v4=build/v4 --record -j 10``
ran on commit ``ee09c48`` beside the own checks and the hand-off set, in
58 minutes, and ended in ``SIGNOFF PASS dpd_observer_v4: 28 passed``
(``runs/23_signoff_excerpt.txt``), with its 18 figures written to
``runs/signoff.csv``. Setup is +2.419 ps at SS, hold +5.059 ps in function
mode and +0.576 ps in shift mode at FF, clock-pin slew at TT 32.277 ps,
total power 114.794 mW and the static IR drop 0.572% on VDD and 0.886% on
VSS. ``rtl`` proves every register but 17 compare points, which rest on
20,000 random cycles, as in runs 21 and 22.

The release run, ``signoff run signoff/dpd_observer_v4.toml -D v4=build/v4
--release -j 12`` on the same build at commit ``d32055b``, which holds the
record, ended in ``SIGNOFF PASS dpd_observer_v4: 29 passed`` with the
record's 20 figures compared (``runs/23_release_excerpt.txt``).

Not checked here: the shift-mode hold of 0.576 ps is the block's smallest
margin and rests on one register's flavour, and the hand-off SDC check's
session reads it as 0.036 ps.
