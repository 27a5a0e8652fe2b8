Run 15: power breakdown of release 1.1 and the recovery margin
===============================================================

Run 15 measures where release 1.1's power goes, before any change for
release 1.2. It reads run 14's routed, extracted database of version 2
(``build/eco/6_final.odb`` and ``6_final.spef``) and the activity of the
testbench's idle and full-load windows that run 14's power ratio recorded
(``build/eco/power/idle.saif`` and ``full.saif``). Nothing is built. The
scripts are ``scripts/lp_breakdown.tcl`` (one OpenROAD session per corner and
window, and one timing session at SS) and ``scripts/lp_breakdown.py`` (the
tables), and ``scripts/lp_margin.tcl`` with ``scripts/lp_margin.py`` for the
recovery margin. The full report is ``runs/15_power_breakdown.txt``.

Release 1.1's measured figures are the starting point: idle 4.320129 mW and
full load 29.096102 mW at SS (14.8478%), idle 2.877895 mW and full load
33.635712 mW at TT (8.5561%).

Each power session sources the power-ratio script unchanged, writes every
standard cell's internal, switching and leakage power, then swaps every cell
that has a slower flavour of the same footprint (SL to L, L to R) and writes
the swapped cells' power again. The difference is each cell's saving in that
window and corner. The per-instance sums agree with the power-ratio report to
0.0002 mW in all four sessions, and the cells that were not swapped change by
0.0015 mW (SS idle) to 0.027 mW (TT full), so the savings of separate sets
can be added.

Leakage by class and flavour
----------------------------

Leakage is 2.236 mW of the 4.320 mW idle power at SS, and SLVT carries 1.733
mW of it.

.. list-table::
   :header-rows: 1

   * - Class, flavour
     - Cells
     - SS idle (mW)
     - SS full (mW)
     - TT idle (mW)
   * - clock, SLVT
     - 1,311
     - 0.4999
     - 0.3409
     - 0.0722
   * - register, SLVT
     - 93
     - 0.0169
     - 0.0157
     - 0.0029
   * - register, LVT
     - 9,183
     - 0.2455
     - 0.2255
     - 0.0259
   * - logic, SLVT
     - 11,719
     - 1.2161
     - 0.7322
     - 0.2001
   * - logic, LVT
     - 6,232
     - 0.1008
     - 0.0598
     - 0.0104
   * - logic, RVT
     - 79,497
     - 0.1566
     - 0.1086
     - 0.0112

By unit, the RLS update holds 5,086 of the SLVT cells (0.585 mW at SS idle),
the CORDIC 2,829 (0.307 mW) and the correlator 1,230 (0.137 mW). Cells that
synthesis names by number take the unit of their nearest named load; 4,127
cells with no named load at all are listed as flow-inserted.

SLVT logic by slack
-------------------

The worst setup slack through each SLVT logic cell at SS, on the flow's
extraction, puts most of them far from any critical path:

.. list-table::
   :header-rows: 1

   * - Slack through the cell
     - Cells
     - Saving SS idle / full (mW)
     - Saving TT idle / full (mW)
     - Main path family (start to end unit)
   * - under 5 ps
     - 96
     - 0.0108 / 0.0093
     - 0.0019 / 0.0022
     - sample reader to RLS update (40)
   * - 5 to 10 ps
     - 228
     - 0.0210 / 0.0183
     - 0.0038 / 0.0053
     - sample reader to RLS update (143)
   * - 10 to 25 ps
     - 1,818
     - 0.1613 / 0.1445
     - 0.0288 / 0.0414
     - sample reader to RLS update (1,093)
   * - 25 ps and over
     - 9,577
     - 0.8327 / 0.8476
     - 0.1462 / 0.2739
     - CORDIC to CORDIC, sample reader to RLS update (sampled)

Every cell under 25 ps was traced for its worst path, and one in four above.
The recovery of release 1.0 (run 11's stage, kept in run 12) left these 9,577
cells on SLVT with 25 ps to spare. Its log shows why: at the 75, 50 and 25 ps
thresholds it undid 2,294 of 5,801, 4,906 of 6,591 and 7,274 of 7,349 swaps,
because a swap is undone wherever it stands near the worst path of an
endpoint under the margin that lost any slack, and about 490 endpoints lie
under 30 ps. An undone cell is never tried again.

Registers and clock cells
-------------------------

Of the 9,250 registers outside the clock trees, 9,159 have 25 ps or more of
setup slack through them. Their swap saves 0.239 mW idle and 0.851 mW full at
SS: the slower flop draws less internal power at its clock pin, which shows
only while the clock runs. The 26 asynchronous-reset flops are the
synchroniser and reset-synchroniser stages and keep their cells.

The clock cells are SLVT. A swap of the gated regional trees saves mostly
switching energy in the full window, so it barely moves the ratio at SS and
raises it at TT (engine tree 8.63%). The always-on control and ``obs_clk``
trees save the same in both windows (0.214 and 0.088 mW at SS).

Idle and full-load power by group (mW), the power-ratio script's groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - SS idle
     - SS full
     - TT idle
     - TT full
   * - capture, engine, solver and log trees
     - 846
     - 0.282
     - 7.219
     - 0.042
     - 8.241
   * - control tree
     - 355
     - 0.476
     - 0.476
     - 0.380
     - 0.380
   * - ``obs_clk`` tree
     - 141
     - 0.243
     - 0.243
     - 0.224
     - 0.224
   * - trunk and ``ring_clk`` tree
     - 28
     - 0.060
     - 0.060
     - 0.065
     - 0.065
   * - port registers
     - 473
     - 0.075
     - 0.290
     - 0.080
     - 0.337
   * - every standard cell
     - 108,114
     - 4.320
     - 29.096
     - 2.878
     - 33.636

Recovery margin
---------------

The recovery times each swap in its own session (flow extraction, SDC read
before the parasitics), and sign-off times the database with its own
extraction. On release 1.1's database the two extractions are the same file
but for the date line, and every internal endpoint and every cell's slack
through it agree to 0.001 ps (4,447 endpoints under 200 ps, 11,915 cells
under 60 ps). The only differences are on port paths: the constraints take
each clock's reference register at the mean arrival, and the recovery's
session picks it before the parasitics are read, so every port path of
``core_clk`` reads 4.27 ps off sign-off's (``obs_clk`` 1.08 ps). A database
built again picks other registers, with either sign, so the margin is the
largest difference under 30 ps of sign-off slack (0.001 ps) plus that offset,
rounded up: 5 ps, in place of the 25 ps that was set by hand.

Changes
-------

Each change is estimated from the per-instance savings above, on release
1.1's cells, before it is built. Ratios are the measured windows less the
savings.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Saving SS idle / full (mW)
     - Saving TT idle / full (mW)
     - Ratio SS / TT alone
   * - Recovery margin 5 ps (SLVT logic over 10 ps, LVT logic over 25 ps)
     - 17,507
     - 1.079 / 1.109
     - 0.185 / 0.368
     - 11.58% / 8.10%
   * - Registers to the next slower flavour where setup keeps the margin and
       30 ps, and hold at FF its 5 ps in both modes
     - 9,159
     - 0.239 / 0.851
     - 0.041 / 0.411
     - 14.45% / 8.54%
   * - Mapping without SLVT, SLVT only from the repairs and the timing ECO
     - the same cells as the margin, at their source
     - measured on a routed trial
     - measured on a routed trial
     -
   * - Not chosen: regional clock trees to LVT
     - 830
     - 0.237 / 1.485
     - 0.037 / 1.078
     - 14.79% / 8.73%
   * - Not chosen yet: control and ``obs_clk`` trees to LVT
     - 489
     - 0.302 / 0.302
     - 0.121 / 0.121
     - 13.95% / 8.22%

The margin and the registers together give 3.002 mW idle against 27.136 mW
full at SS (11.06%) and 2.652 against 32.858 mW at TT (8.07%), if every
estimated swap keeps its timing. Both lower the full-load power too, which
must not rise above release 1.1's. The regional trees would raise the ratio
at TT above release 1.1's and are left as they are. The always-on trees
would help both ratios but move insertion, which must stay within 20 ps of
release 1.1's, so they are kept for a later attempt if the first two miss.

Not measured here: hold at FF and shift mode for any set (the register step
and the hold ECO check those in the build), and the worst path of three in
four SLVT cells over 25 ps.
