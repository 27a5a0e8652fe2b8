Run 11: the gated RTL through sign-off
======================================

Run 11 (``build/flow`` of a clean checkout at ``/work/r11``, its build folder
under ``/var/cache``) is ``make signoff SIGNOFF_ARGS="--record -j 12"`` on the
gated, live-bit RTL of run 10 with the flow that run 10 lacked: the control
root delay and the local gates beside the control tap (tree stage), and the
leakage recovery that keeps every cell on a clock net. Every stage ran at
eight threads.

Three commits were taken into the checkout while the run went on, none of
them an input of a stage that had already run: ``4f1ed2c`` (the recovery's
clock-net rule) during the detailed route, ``fd57272`` and ``a0b9d09`` (the
corner timing's listing of the worst register-to-register paths) after the
first listing had run 15 min on the routed database without ending, so the
make was stopped and started again at the corner timing, and the pending
list's changes before the sign-off.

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
   * - leakage recovery
     - 28,176 candidates, 15,744 selected (36 undone against the routed slacks), 0 dropped for hold, 1 undone for slew (6 pins over the limit after the selection, 0 after), 15,743 swaps; check step passes (0 cells and 0 endpoints below the margin); SS leakage 2.002 to 1.386 mW, TT 0.299 to 0.195 mW
   * - finish (both corners, function mode)
     - setup +0.5 ps at SS, hold +5.5 ps at FF, no violating endpoint

Corner timing
-------------

Each mode at each corner in a session of its own, on the final database and
its extracted parasitics (``6_timing_*.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - function, SS
     - +0.5
     - +34.9
   * - function, FF
     - +244.3
     - +5.5
   * - shift, SS
     - +4,619.0
     - +34.9
   * - shift, FF
     - +4,769.2
     - -2.2 at 1 endpoint

Five worst register-to-register paths (worst path of each of the 1,000 worst
endpoints, recovery and removal checks left out), setup in function mode at
SS:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Launching unit
     - Capturing unit
   * - +0.5
     - ``u_estimation_engine.u_sample_reader``
     - ``u_rls_update.g_multiplier[4].u_partial_products`` (``live_sum[25]``)
   * - +1.4
     - ``u_estimation_engine.u_coefficient_bank``
     - ``u_estimation_engine.u_coefficient_bank`` (``coefficient[174]``)
   * - +1.5
     - ``u_estimation_engine.u_sample_reader``
     - ``u_rls_update.g_multiplier[4].u_partial_products`` (``live_sum[24]``)
   * - +1.7
     - ``u_estimation_engine.g_multiplier[1].u_complex_multiplier``
     - ``u_estimation_engine.u_product_scheduler`` (``model_sum_imag[28]``)
   * - +2.3
     - ``u_estimation_engine.u_coefficient_bank``
     - ``u_estimation_engine.u_coefficient_bank`` (``coefficient[173]``)

Hold at FF in function mode: +5.5, +7.8, +9.3 and +11.0 ps from registers at
the top level into the capture memory's write lanes
(``reference_write_lane``), and +11.5 ps inside ``u_fb_crossing``. In shift
mode at FF the worst is -2.2 ps from ``u_ring_node.request`` into
``u_request_sync.stage_1``, then the same four write-lane paths. In shift
mode at SS the worst setup paths start at input ports with 4.6 ns or more to
spare, so no register-to-register setup path is near its limit there.

The shift-mode hold miss: in shift mode every register runs on ``scan_clk``,
so the ring node's request, a clock-domain crossing in function mode, becomes
a hold path into the request synchroniser. Its capture clock arrives through
the core tree at 220.8 ps and its launch clock through the shallow ring tree
at 104.6 ps. The shift-hold stage had put two hold buffers on the path and
left it at +14.4 ps on placement parasitics. Routed, the data arrives
2.2 ps too early for the capture register's 8.0 ps hold time. The path's cells are RVT
already, so no flavour swap can slow it. It needs a third delay cell, which
changes wires, and the ECO stage changes none. The pending list carries it
under ``slack``.

Idle-to-full power
------------------

``make power-ratio`` on run 11's final netlist, database and parasitics, with
the workload's activity on that netlist (``build/flow/power/power_ratio.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Idle (mW)
     - Full (mW)
     - Ratio
   * - TT
     - 2.869432
     - 33.602919
     - 8.5392%
   * - SS
     - 4.314141
     - 29.070748
     - 14.8401%

Both meet 15%, compared unrounded. Idle power at SS by group, run 9 (routed,
its recovery) against run 11 (routed, its recovery):

.. list-table::
   :header-rows: 1

   * - Group
     - Run 9 (mW)
     - Run 11 (mW)
   * - control tree
     - 0.936
     - 0.473
   * - ``obs_clk`` tree
     - 0.739
     - 0.243
   * - port registers
     - 0.419
     - 0.075
   * - crossing
     - 0.285
     - 0.152
   * - leakage
     - 2.042
     - 2.236
   * - all standard cells
     - 5.744
     - 4.314

Leakage at SS while idle by class: logic SLVT 1.216 mW (11,719 cells),
clock SLVT 0.500 mW (1,311 cells), registers LVT 0.246 mW (9,184 cells),
logic RVT 0.157 mW, logic LVT 0.101 mW. The ratio at SS is 0.16 points
inside the limit; the 14% that was aimed at, so that a rebuild cannot push
the ratio back over, is not reached. Register recovery to RVT (at most about
0.21 mW) was not tried.

Own checks
----------

Each own check and its failing twin was run by ``make <check>`` on run 11's
build in the same checkout, beside the sign-off (the same targets that
``make signoff`` runs after the sign-off), and each passed, each twin
failing its bad input as it must: four-state simulation, scan shift (16 of 16
chains, 9,247 flops, on the routed netlist), clock report, power ratio, SLVT
share (13,123 of 108,085 cells, 12.1%, limit 32%) and the floorplan and scan
check. Clock report on the final database and its parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - ``core_clk`` insertion at flops
     - 306.0 ps
     - 210.0 ps
     - 350 ps
   * - insertion at the 18 macro clock pins
     - 301.7 ps
     - 206.0 ps
     - 350 ps
   * - ``core_clk`` skew
     - 43.3 ps
     - 31.8 ps
     - 80 ps
   * - spread of the four regional gates
     - 0.7 ps
     - 0.8 ps
     - 25 ps

Sign-off
--------

``signoff run signoff/dpd_observer.toml -D build=build/flow --record -j 12``
as ``make signoff`` calls it (``runs/11_signoff_excerpt.txt``). Among the
checks that had reported when this record was written: ``electrical``
passed 13 of 13 items (run 9 failed it on 69 pins), and ``slack`` failed one
item of 48, ``hold/shift/FF`` at -0.002233 ns on the path above (1 of 19,292
endpoints), which the pending list carries. The pending row was added after
the sign-off had started. lock, size, structure, design, bench, crossings,
coverage, placement, equiv, grid, lvs, macros, electrical, parasitics,
corners, gatesim, power, drc, mutants, exceptions, constrained, clocks,
sdc, ir and routing passed (27 checks). The ``rtl`` check had not ended
after 50 min and no verdict had been printed when this record was written,
so run 11 has no verdict line here and its ``runs/signoff.csv`` figures are
not committed.

Hand-off
--------

``make handoff`` was run on run 11 beside the sign-off. The LEF check
passed. The function-mode hand-off SDC gives the flow's worst setup and hold
at SS and FF to within 0.000 ps. The shift-mode SDC check failed: its
session reported that the value 1 propagated from ``scan_en`` differs from
the case value 0 that the shift view sets on ``u_engine_gate.u_icg/SE``.
The cause as read from that message, and not traced further: the shift view
holds the gates' test enables at 0 so that the gated registers are timed as
the flow and sign-off time them, but in the hand-off session ``scan_en`` is 1 and drives those pins, and the check takes
any such warning as a failure. The shift view therefore needs the case value
set where the flow sets it, not on a pin that a constant already drives;
this was not mended, and the hand-off set of run 11 is incomplete.
