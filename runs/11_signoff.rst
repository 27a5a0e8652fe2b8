Run 11: the gated RTL through sign-off
======================================

Run 11 (``build/flow`` of a clean checkout at ``/work/r11``, its build folder
under ``/var/cache``) is ``make signoff SIGNOFF_ARGS="--record -j 12"`` on the
gated, live-bit RTL of run 10 with the flow that run 10 lacked: the control
root delay and the local gates beside the control tap (tree stage), and the
leakage recovery that keeps every cell on a clock net. Every stage ran at
eight threads.

The build folder began as a copy of run 10's. The flow reruns a stage when
the content of its inputs changes (``Makefile``, stage digests), so synthesis,
floorplan, power grid, global placement, scan stitching and placement were
kept: their inputs are byte for byte those of run 10, whose stages ran from a
clean checkout of ``90fc1ae`` (synthesis again after ``5282160``, with the
same netlist). Every stage from the clock tree on ran anew, because the tree
stage changed. The checkout was started at ``04b48cd``; commit ``4f1ed2c``
(the recovery's clock-net rule) was taken into it while the detailed route
ran, before the recovery stage read it, and changes no input of any earlier
stage.

Recovery's check step on run 10
-------------------------------

Run 10's recovery stopped in its check step: six endpoints below the 25 ps
margin had lost about 0.2 ps in a fresh session (``coefficient[147]`` 1.05 to
0.86 ps). A check of the setup step's own selection, before the hold and slew
steps, failed the same way, so neither of those steps was the cause. The
worst path to ``coefficient[147]`` read the same data arrival before and
after the swaps (-0.004 ps), while the capture clock arrived 0.13 ps earlier
and the library setup time grew by 0.07 ps. The capture leaf
``clknet_leaf_47_solver_clk`` has a dummy load, ``clkload199``
(``CKINVDCx5p33``, output unconnected), that the tree stage adds to balance
the leaf by its input capacitance. The recovery's clock-network walk knew
only BUF, INV, HB, AO22 and ICG cells, so it took that load to RVT: with no
path through it, its slack is unbounded. The recovery now keeps every cell
that loads a clock net. On run 10's routed database (``build/diag``, three
threads) the recovery then left 28,597 candidates (20 dummy loads fewer),
kept 15,506 swaps, and its check step passed: 0 swapped cells and 0
endpoints below the margin, SS leakage 2.009 to 1.405 mW.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis, placement (kept from run 10)
     - 101,156 cells; +0.3 ps at SS with ideal clocks, no violating endpoint
   * - tree
     - control root delay of 4 buffers (leaf mean 208.2 to 306.3 ps against 309.9 ps); -34.0 ps at 222 endpoints, hold +9.6 ps
   * - tree setup repair
     - +19.9 ps, no violating endpoint
   * - shift-mode hold
     - -66.8 ps at 50 endpoints to +14.4 ps
   * - global route (both corners)
     - -0.5 ps at 2 endpoints, hold +10.3 ps, no overflow, 73 write-data delay cells
   * - detailed route
     - 0 violations, 1 h 52 min, peak 32.3 GB
   * - timing ECO
     - -4.7 ps at 12 endpoints to +0.4 ps, 27 SLVT swaps, SLVT share 23.64% before the recovery, hold +5.5 ps
