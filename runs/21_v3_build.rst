Run 21: version 3 (release 1.3) through the whole flow
======================================================

Run 21 builds version 3 in ``build/v3`` with ``make v3``: version 2's sources
with version 3's patches (``v3/``), synthesised, then every stage of release
1.0's flow to the GDS at eight threads, with the leakage recovery at a 5 ps
margin. Version 3 scales the four entries of the RLS matrix by one common
shift and holds ``PHASE`` from each completed capture's strobe (review rows
V1 and V2).

Function checks
---------------

``signoff run signoff/dpd_observer_v3.toml --only
lock,design,bench,coverage,mutants -j 4`` on the copy of the committed
patches (``d59d651``) passed every check:

::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        18 of 18 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  lines_percent 99.548, branches_percent 98.866, mutants_percent 93.333, control_mutants_percent 90.0

The survivors are mutants 2, 25, 92 and 98, as on release 1.0's sources. The
first mutant run on version 3 also left mutant 6 alive, a bit of the matrix
entries' length held at 1, which changes the shift only when every product
with rcp is shorter than 20 bits. No case had such a block, so version 3
added the case ``small_matrix`` (constant feedback, every matrix sum floored
to 0, ``REGULARIZATION`` 5), which the estimation run captures and which
catches it. The two new bench checks, ``narrowband`` and ``phase_hold``, each
failed on version 2's RTL (295 of 868 and 51 of 459 checks), and pass on
version 3's.

Attempt 1: the matrix entries' length in the cycle of the products
-------------------------------------------------------------------

The first form of the common shift found the length of the longest of the
four products with rcp in cycle 23, the cycle in which they arrive, and
shifted all four entries by it. ABC, which maps each unit of the plan on its
own to a 580 ps target, estimated that unit's slowest path at 817 ps, and
mapped the whole of ``rls_update`` to that delay, with 4,011 SLVT cells
where version 2's synthesis has 6,804:

::

  ABC: ... rls_update ...   Delay =   817.40 ps     (version 2: 581.92 ps)

Placement then started its setup repair at -364.6 ps with 1,346 violating
endpoints and ended at -169.6 ps. The repair works on a fifth of the
violating endpoints, the worst ones, which were in ``rls_update``, and left
unchanged paths elsewhere (the correlator's multiplier, the coefficient
bank) near -150 ps:

::

  worst_setup_slack_ps -169.6
  total_negative_slack_ps -99545.6
  violating_endpoints 1156

Release 1.2's build of version 2 had placed at -0.2 ps. The run was stopped
in the tree stage.

The fix keeps the arithmetic. A product x rcp is L + 15 or L + 16 bits long,
with L the length of the longest of a, d, abs(R01I) and abs(R01Q), because rcp
lies between 2^15 and 2^16. L is registered in cycle 9, and the two
candidates for the shift, ``max(s, L + 13)`` and ``max(s, L + 14)``, in cycle
13. In cycle 23 only bit L + 15 of the products' magnitudes chooses between
them, beside the barrel shift. ABC's estimate for the unit is then 580.47 ps
(6,326 SLVT cells), and every case gives the same results.

Attempt 2
---------

Synthesis of the fixed RTL (``d59d651``) gave 101,486 cells and 18,648.5 um2.
The floorplan reports 13,136.7 um2 of cells, 9,327 scan flops and 53.66%
utilisation over the L.

The tree stage then stopped in its electrical repair:

::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_register_file.u_settings_gate.u_icg/ENA' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_register_file.u_settings_gate.enable

The gates beside the control tap are placed by the tree stage and made
``dont_touch``, so the repair may not buffer the nets that reach their
enables, and in this placement the settings gate's enable net needed a
buffer. The placement stage already frees the gates for its repair. The tree
stage and the repairs after the tree and at global route now run through
``flow/v3_wrap.tcl`` (``42d044e``), which frees the gates in each electrical
repair and gives each its cell and ``dont_touch`` back, and which bars the
synchroniser cell's RVT and SLVT flavours through release 1.2's wrapper. The
stages up to placement were kept by their digests.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other
   * - Placement, ideal clocks
     - +1.6, 0 violating endpoints
     - not timed
     - attempt 1: -169.6, 1,156 endpoints
   * - After the tree (propagated clocks, placement parasitics)
     - -32.1, 208 endpoints
     - +10.4
     - 9 clock gates freed in the repair, none resized
   * - Setup repair after the tree
     - +20.0, 0 endpoints
     -
     - 26 synchroniser stages unchanged
   * - Shift-mode hold repair at FF
     -
     - -87.7 at 55 endpoints, then +14.9
     - 26 synchroniser stages unchanged
   * - Global route
     - +0.1, 0 endpoints
     - +11.1
     - 0 overflow on every layer, 861,500 um of wire

The detailed route ended with 0 violations after 45 minutes at eight
threads (peak 32.7 GB):

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 05:25:07, elapsed time = 00:45:01, memory = 29520.52 (MB), peak = 32676.13 (MB)

The timing ECO took setup at SS from -20.6 ps at 9 endpoints to +0.7 ps with
55 swaps to SLVT (SLVT share 23.11% to 23.16%), with hold at +4.9 ps:

::

  before: worst_setup_slack_ps -20.6 total_negative_slack_ps -39.7 violating_endpoints 9 worst_hold_slack_ps 4.9 hold_violating_endpoints 0
  after: worst_setup_slack_ps 0.7 total_negative_slack_ps 0.0 violating_endpoints 0 worst_hold_slack_ps 4.9 hold_violating_endpoints 0

The leakage recovery at its 5 ps margin swapped 17,563 cells (5 given back
for slew) and took the recovery session's leakage at SS from 1.9606 to
1.2603 mW (TT 0.2927 to 0.1749 mW), with setup unchanged at +0.7 ps and the
worst setup slack through a swapped cell 5.1 ps. The hold ECO chose one swap
in function mode at FF (+4.85 to +6.15 ps) and none in shift mode, and its
check passed in both modes at both corners. The finish, timed one mode and
corner a session on its extracted parasitics (``6_timing_*.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - ``func``, SS
     - +0.7
     - +32.6
   * - ``func``, FF
     - +280.1
     - +6.2
   * - ``shift``, SS
     - +4,675.7
     - +32.6
   * - ``shift``, FF
     - +4,802.3
     - +6.2

``runs/layout_v3.png`` is the finished layout, reduced to 1,000 by 1,000
pixels.

Own checks
----------

``make v3-own-checks POWER_THREADS=4`` on the finished build passed all 15:

::

  own check four-state: pass             own check four-state-fails: pass
  own check scan-shift: pass             own check scan-shift-fails: pass
  own check clock-report: pass           own check clock-report-fails: pass
  own check power-ratio: pass            own check power-ratio-fails: pass
  own check slvt-share: pass             own check slvt-share-fails: pass
  own check hold-eco-check-fails: pass
  own check v3-synchronisers: pass       own check v3-synchronisers-fails: pass
  own check check-floorplan: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Release 1.1 (run 14)
   * - Idle-to-full standard-cell power at SS
     - 13.9217% (idle 4.031 mW, full 28.953 mW)
     - 14.8478%
   * - Idle-to-full standard-cell power at TT
     - 8.1642% (idle 2.751 mW, full 33.694 mW)
     - 8.5561%
   * - Largest ``core_clk`` insertion, SS / FF
     - 316.2 / 220.3 ps (macros 286.8 / 200.0 ps)
     - 307.8 / 210.7 ps
   * - ``core_clk`` skew, SS / FF
     - 50.0 / 49.6 ps
     - 45.2 / 32.6 ps
   * - Spread of the four gates' arrivals, SS / FF
     - 0.4 / 0.5 ps
     - 0.7 / 0.8 ps
   * - SLVT share
     - 10.3% (11,168 of 108,751)
     - 12.1%
   * - Scan chains
     - 16 of 16 shift, 9,327 flops
     - 16 of 16, 9,259 flops
   * - Synchroniser stages
     - 26 on their synthesised cell, named in none of 17,619 swaps in 4 lists
     - 26, named in none of 15,778 swaps in 5 lists

Sign-off
--------

``signoff run signoff/dpd_observer_v3.toml -D v3=build/v3 --record -j 10``
ran on commit ``0111c11`` (clean tree) beside the own checks, in 55
minutes, and ended in ``SIGNOFF FAIL dpd_observer_v3 (not signed off): 27
passed; failed: clocks`` (``runs/21_signoff_excerpt.txt``). It read setup
+0.739 ps and hold +6.152 ps, and wrote its 18 figures to
``runs/signoff.csv`` (``power_mw`` 114.514, release 1.1 114.455). ``rtl``
proved 9,387 of 9,404 registers' next states and left 17 compare points to
64 random runs of 20,000 cycles, among them ``fourth_carry[29]`` and ``[3]``
as in release 1.0 and ``u_rls_update.length_bit[0]``. The one failure:

::

  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 86.519 ps (at most 60), u_fb_crossing.present_distance[2]$_SDFF_PP0_/CLK; 6 of 9364 pins over
        fail slew/shift/TT: 86.519 ps (at most 60), u_fb_crossing.present_distance[2]$_SDFF_PP0_/CLK; 6 of 9364 pins over

The six pins are every sink of one leaf net of the control tree,
``clknet_4_9_0_control_clk``. The tree stage placed its ``BUFx12f`` at (53.7,
62.9) um, beside a dummy load, and its sinks, the enable flops of the capture,
engine and solver gates beside the control tap and three of the crossing's
present-distance flops, lie 40 to 70 um east and up to 40 um north of it.
No stage of the flow aims at sign-off's 60 ps clock-pin slew at the typical
corner, and release 1.0's and release 1.1's trees met it by margin. The row
stands in ``signoff/pending``. The mend is a clock-net repair with a bound on
wire length after the tree stage, or a leaf buffer on the routed database
with an incremental route, and then the sign-off again.

A scratch session (not a stage of the flow) on the tree stage's database,
with placement parasitics at SS, read the worst clock-pin slew as 117.1 ps at
``u_sequencer.solver_gate_enable/CLK`` on that net. OpenROAD's
``repair_clock_nets`` with a 100 um bound buffered 9 nets (11 buffers) and
left 80.9 ps there, and with a 60 um bound it buffered 21 nets (34 buffers)
and left 55.2 ps as the worst pin anywhere. Sign-off reads 86.5 ps at TT on
the routed, extracted database where this session reads 117.1 ps, so at that
ratio a pin must stay under about 80 ps in this session's terms, which the
100 um bound just misses. Neither bound has been built through the later
stages.

