Run 22: release 1.3 from the tree stage, with the control tree's far leaf buffers moved
=======================================================================================

Run 22 builds version 3 again in ``build/v3`` with ``make v3`` at commit
``8b45acb``, from the tree stage on. Run 21's sign-off failed ``clocks`` on
clock-pin slew at TT (86.5 ps against 60 ps at the six sinks of
``clknet_4_9_0_control_clk``), and ``flow/v3_wrap.tcl`` now moves, in the
tree stage and ahead of its electrical repair, each clock leaf buffer whose
net has a register or gate clock pin over 60 ps at SS on placement
parasitics to the centre of its sinks, with the tree builder's dummy loads
on that net (``doc/flow.rst``, Version 3 build). The synthesis, floorplan,
placement and scan stages were kept by their digests; every stage from
``v3_cts`` on ran again at eight threads.

Choice of the mend
------------------

Scratch sessions (not stages of the flow) on run 21's databases chose it:

- On the routed database with sign-off's TT parasitics, only the six pins of
  that one net were over 60 ps; the next worst pin, on
  ``clknet_4_8_0_control_clk``, read 56.1 ps. The flow's SS reading on its
  own extraction was 90.6 ps where sign-off read 86.5 ps at TT, since the
  slew there comes from the wire.
- On the tree stage's database (SS, placement parasitics), four leaf nets of
  the control tree were over 60 ps: ``clknet_4_9_0`` (116.9 ps),
  ``clknet_4_8_0`` (74.6), ``clknet_4_10_0`` (72.3) and ``clknet_4_11_0``
  (66.3). Their buffers stood beside the control tap at x = 52 to 54 um, and
  their sinks, the sequencer's gate-enable flops and the feedback crossing's
  read side, at x = 74 to 123 um.
- ``repair_clock_nets`` added 16 buffers with an 80 um bound and 34 with a
  60 um bound, on the trunk and the register file's gated nets among
  others, and made the latest register arrival 8 and 48 ps later.
- A buffer in front of the pins over the bound, at their centre or halfway
  to the driver, left them at 17 to 77 ps but made them 17 to 34 ps later.
- Moving the four leaf buffers to the centre of their sinks left every clock
  pin at or below 32 ps in that estimate (35.0 ps after legalisation, on
  another net), with the latest register arrival at 339.4 ps against 340.9.

The incremental detailed route that a buffer on the routed database would
need took about an hour on this design in run 20 and stopped on a pin
without access, so the mend went into the tree stage rather than onto the
routed database.

Stages
------

The tree stage moved the four buffers (``build/v3/4_cts_leaves.txt``):

::

  move clkbuf_4_10_0_control_clk from 52.33 56.16 to 120.97 46.21, the centre of its 7 sinks, with 1 dummy loads
  move clkbuf_4_11_0_control_clk from 51.68 55.35 to 119.51 51.63, the centre of its 9 sinks, with 0 dummy loads
  move clkbuf_4_8_0_control_clk from 53.68 60.75 to 81.37 76.14, the centre of its 5 sinks, with 1 dummy loads
  move clkbuf_4_9_0_control_clk from 53.68 62.91 to 105.06 83.52, the centre of its 6 sinks, with 1 dummy loads
  moved 4 leaf buffers, 0 clock pins left over the bound

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Run 21
   * - Placement, ideal clocks (kept)
     - +1.6
     - not timed
     - +1.6
   * - After the tree (propagated clocks, placement parasitics)
     - -33.4, 208 endpoints
     - +10.4
     - -32.1, 208 endpoints; +10.4
   * - Setup repair after the tree
     - +19.0, 0 endpoints
     -
     - +20.0
   * - Shift-mode hold repair at FF
     -
     - -87.7 at 55 endpoints, then +14.9
     - the same
   * - Global route
     - -0.5, 1 endpoint
     - +10.6
     - +0.1; +11.1
   * - Detailed route
     - 0 violations, 46 min, peak 32.4 GB
     -
     - 0 violations, 45 min, peak 32.7 GB
   * - Timing ECO (swaps to SLVT)
     - -26.5 at 26 endpoints, then +0.3 with 131 swaps
     - +6.6
     - -20.6 at 9, then +0.7 with 55 swaps
   * - Leakage recovery at 5 ps
     - +0.5; 17,424 swaps, leakage at SS 1.9677 to 1.2740 mW
     - +6.6
     - 17,563 swaps, 1.9606 to 1.2603 mW
   * - Hold ECO
     - 
     - 0 swaps; check passed in both modes at both corners
     - 1 swap

Global route had no overflow on any layer (862,340 um of wire). The 26
synchroniser stages were unchanged in every wrapped stage, and the nine clock
gates kept their cells. The finish, timed one mode and corner a session on
its extracted parasitics (``6_timing_*.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - ``func``, SS
     - +0.5
     - +31.1
   * - ``func``, FF
     - +275.4
     - +6.6
   * - ``shift``, SS
     - +4,671.5
     - +31.1
   * - ``shift``, FF
     - +4,797.4
     - +6.6

A scratch session on the finished database with the typical corner's
Liberty and the flow's extraction found no register or gate clock pin over
40 ps. ``runs/layout_v3.png`` is the finished layout, reduced to 1,000 by
1,000 pixels.

Own checks
----------

``make v3-own-checks POWER_THREADS=4`` on the finished build, beside the
sign-off, passed all 15 (four-state and its twin, scan shift and its twin,
clock report and its twin, power ratio and its twin, SLVT share and its
twin, the hold ECO check's twin, the synchroniser check and its twin, and the
floorplan check).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 21
     - Release 1.1 (run 14)
   * - Idle-to-full standard-cell power at SS
     - 13.9843% (idle 4.051 mW, full 28.969 mW)
     - 13.9217%
     - 14.8478%
   * - Idle-to-full standard-cell power at TT
     - 8.1625% (idle 2.751 mW, full 33.698 mW)
     - 8.1642%
     - 8.5561%
   * - Largest ``core_clk`` insertion, SS / FF
     - 311.2 / 215.7 ps (macros 284.7 / 198.0 ps)
     - 316.2 / 220.3 ps
     - 307.8 / 210.7 ps
   * - ``core_clk`` skew, SS / FF
     - 43.7 / 45.1 ps
     - 50.0 / 49.6 ps
     - 45.2 / 32.6 ps
   * - Spread of the four gates' arrivals, SS / FF
     - 0.3 / 0.4 ps
     - 0.4 / 0.5 ps
     - 0.7 / 0.8 ps
   * - SLVT share
     - 10.5% (11,441 of 108,771)
     - 10.3%
     - 12.1%
   * - Scan chains
     - 16 of 16 shift, 9,327 flops
     - the same
     - 16 of 16, 9,259 flops
   * - Synchroniser stages
     - 26 on their synthesised cell, named in none of 17,555 swaps in 4 lists
     - 26, none of 17,619
     - 26, none of 15,778

The control region's latest register arrival at SS went from 316.2 ps (the
gate-enable flops on the moved leaf) to 311.2 ps, and with it the skew over
every ``core_clk`` sink from 50.0 to 43.7 ps.

Sign-off
--------

``signoff run signoff/dpd_observer_v3.toml -D v3=build/v3 --record -j 10``
ran on commit ``8b45acb`` beside the own checks, in 58 minutes, and ended in
``SIGNOFF FAIL dpd_observer_v3 (not signed off): 27 passed; failed:
clocks`` (``runs/22_signoff_excerpt.txt``). The one failing item is the
pending row of run 21, under which nothing failed any more:

::

  FAIL  clocks       16 of 17 items passed, 981 s
        fail pending/slew/*/TT: nothing fails under the pending row dpd_observer_v3:clocks:slew/*/TT: remove the row

Clock-pin slew at TT is 31.39 ps at the worst of 9,364 pins, in both modes,
against 60 ps (run 21: 86.519 ps at 6 pins). Setup is +0.549 ps and hold
+6.551 ps (run 21: +0.739 and +6.152), and the run wrote its 18 figures to
``runs/signoff.csv`` (``power_mw`` 114.518, run 21 114.514, release 1.1
114.455). Static IR drop is 0.492% on ``VDD`` (3.44 mV) and 0.891% on ``VSS``
(6.23 mV, at a leaf buffer of the engine tree) against 2% (release 1.1: 0.60%
and 0.53%). ``rtl`` proved every register's next state but 17 of 29,094
compare points, which rest on 20,000 random cycles, as in run 21. The row
has been taken out of ``signoff/pending``, which is empty.

``signoff run signoff/dpd_observer_v3.toml -D v3=build/v3 --release -j
10`` then ran on commit ``1553dac``, which holds this record, the empty
pending list and the figures, and ended in ``SIGNOFF PASS dpd_observer_v3:
29 passed`` in 62 minutes, with ``record`` comparing 20 figures
(``runs/22_release_excerpt.txt``). Release 1.3 is run 22 at that commit.

``make v3-handoff`` wrote release 1.3's hand-off set to
``build/v3/handoff`` beside the sign-off: the abstract check, the SDC checks
of both modes and their read-back, and the power report's check passed.
