Closure by class on the frozen outline
======================================

Run 9 (``build/flow-r9``) builds the RTL with the ring node's stage array
packed, on the outline frozen at 205.2 by 205.2 um, with the flow changes
below, from commit ``afe4144`` (flow) and ``94a9351`` (leakage recovery) on.
Each change answers a class of run 8's sign-off misses and was judged on run
8's placement at global route (``build/ctstest``) before run 9 was routed.
Every stage ran at eight threads, which the Makefile now fixes.

Register correspondence
-----------------------

Run 8's ``rtl`` check left 531 of 9,350 registers differing or unmatched.
The points were grouped by kind and register (``runs/09_rtl_classes.txt``).

The ring node's stage array (``logic [7:0] stage_data [15]``) was named as
two flat words in the netlist and by entry and bit in the RTL as the check
reads it, so 56 bits found no partner, and the ring request and data
registers, the register file and every coefficient behind them could not be
matched. The array is now packed (``logic [14:0][7:0]``), with the sign-off
report as the reason for the RTL change. On the synthesised netlist the check
then left 65 registers unmatched, none differing, and 17 undecided.

Every remaining unmatched register lies behind 133 registers of the RTL that
synthesis removes: 96 constant low or sign-extension bits of carry-save and
product registers (the fractional delay's row sums, the solver's step, reduced
and determinant sums, the multipliers' partial sums, the CORDIC gain sums),
and 37 first-sample tag bits that drive nothing once the product scheduler's
offsets fold to constants. Two further attempts did not close it:

- every register kept in synthesis (a keep attribute on each register after
  ``proc``): 79 registers differ and 54 still have no partner, for 823 more
  cells;
- the 133 registers listed under ``[[retimed]]``: the check's random cycles
  never reach the engine, because a capture needs a ring frame and an armed
  trigger, and the check stops with "nothing behind [[retimed]] changed".

The item stays in ``signoff/pending`` with these figures.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 8
     - Run 9 synthesis
   * - Registers that differ
     - 12
     - 0
   * - Registers unmatched
     - 519
     - 65
   * - Undecided (random runs)
     - 8
     - 17
   * - RTL registers without a partner
     - 264
     - 133
   * - Netlist registers without a partner
     - 115 (5 lockup latches, 110 renamed)
     - 0 before scan

Setup at SS
-----------

Run 8 lost its slack between placement and route: +2.4 ps placed, -36.6 ps
after the tree, -71.4 ps at global route and -93.1 ps routed and extracted,
with no setup repair between placement and the ECO, because a two-corner
repair after the tree had made no pass in 20 minutes in run 7. The tree's
loss is skew on paths that the placement repair saw with ideal clocks. Of the
ten worst setup paths at global route in run 8, four ran inside the solver
(``u_rls_update``), three from the sample reader into the solver and three
from the basis generator into the correlator, so the loss lay in the engine
and solver regions, where the tree is deepest.

Two repairs now sit where the loss arises. A slow-corner setup repair on the
built tree (``flow/tree_setup.tcl``, 20 ps margin) and a bounded two-corner
setup repair on global-route parasitics. Run 9's tree stage read -35.1 ps at
132 endpoints and the new stage +20.1 ps. At global route run 9 read +0.1 ps
with no violating endpoint and no overflow, and -10.2 ps at 4 endpoints once
routed and extracted, where the threshold-voltage ECO swapped 33 cells and
left +0.2 ps.

The ECO stage gained no sizing or buffering in this run. A sizing and
buffering stage on the routed database was tried on run 8's routed
database and did not finish in this session; run 9 did not need it, since
the swap closed setup.

Hold in the functional mode
---------------------------

Run 8 missed hold by 3.0 ps at FF at five memory write-data pins and by
2.4 ps at SS at ``scan_in[6]``. Each scan input now drives an HB4xp67 RVT
delay cell behind its port buffer, and at global route every write-data pin
under 30 ps of hold slack gets an HB1xp67 RVT delay cell where 150 ps of setup
slack leave room (65 cells in run 9). Run 9 holds +28.4 ps at SS and +9.6 ps
at FF in the functional mode.

Hold in the shift mode
----------------------

The flow's shift-mode session did not see the paths that sign-off failed:
``scan_en`` holds every clock gate's test enable at 1, OpenSTA then passes no
clock edge, and the gated registers were untimed. The shift-mode sessions now
set the test enables to 0 by case analysis with the functional enables free,
read the parasitics and the gates before the constraints, and time one
corner a session. On run 8's routed database the flow then reports exactly
sign-off's figures (``runs/09_timing_against_signoff.txt``): -32.1 ps at FF
at 135 endpoints and -22.6 ps at SS at 3 endpoints.

The cause was the insertion gap between the trees that carry ``scan_clk`` in
shift mode. Five BUFx4 SLVT buffers at the ``obs_clk`` mux output bring the
``obs_clk`` leaves from 199.7 ps to 300.9 ps against the ``core_clk``
target of 294.8 ps. The shift-mode repair at FF then added delay cells
mostly to scan hops. Run 9 holds +28.4 ps at SS and +9.6 ps at FF in
shift mode.

Power ratio
-----------

The check now measures SS and TT, each in its own session, compares
unrounded, and gives idle power by group. On run 8 it read 14.99% at TT and
23.50% at SS, where leakage is 6.5 times that at TT and SLVT cells carried
87% of it. A leakage recovery step (``flow/recover.tcl``) now swaps logic
cells with 25 ps of setup slack to spare back to a higher threshold. In run 9
it swapped 16,462 cells (5,778 SL to L, 3,449 L to R, 7,235 SL to R), cut
leakage at SS from 1.898 mW to 1.251 mW and kept setup at +0.4 ps.

Slew on scan_mode
-----------------

``scan_mode`` reached the three clock muxes and their select inverters as one
unbuffered net across the die. Each mux now has its select inverter beside it
and a BUFx2 buffer of its own that drives both select pins.

Run 9 sign-off and run 9b
-------------------------

``make signoff BUILD=build/flow-r9`` at commit ``ef8febd`` passed 26 checks
(``runs/09_signoff_excerpt.txt``): setup +0.39 ps and hold +9.62 ps in both
modes at SS, TT and FF, clocks, crossings, equivalence, gate-level simulation,
DRC, LVS, routing, IR drop and power among them. ``electrical`` failed with 69
pins over the 0.32 ns slew limit (worst 0.344 ns): the leakage recovery had
swapped inverters of fanout 5 to 13 to RVT, and two AOI21 drivers were over the
limit already. ``rtl`` stayed open with 65 registers. The own checks passed
except the power ratio at SS: clock report (``runs/09_clock_report.txt``),
scan shift 16 of 16, four-state simulation, SLVT share 11.9%, floorplan check,
and every ``-fails`` twin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Setup at SS, routed (sign-off)
     - -12.0 ps
     - +0.39 ps
   * - Hold, functional and shift mode (sign-off)
     - -3.0 ps, -32.1 ps
     - +9.62 ps
   * - Pins over the slew limit
     - 8
     - 69 (0 in run 9b's flow report)
   * - SLVT share
     - 25.4%
     - 11.9%
   * - Power ratio TT / SS
     - 14.99% / 23.50%
     - 13.70% / 19.41%
   * - ``obs_clk`` mean insertion at SS
     - 191.0 ps
     - 294.0 ps

The recovery gained a slew step: a swap that drives a pin over the limit, or
drives a cell that does, is undone, and a driver still over the limit goes
one flavour faster. Run 9b (``build/flow-r9b``) ran the recovery again on run
9's ECO database with that step (69 pins, 7 swaps undone, 2 drivers faster, no
pin left over), then the finish, the one-corner timing (unchanged) and the
views. Its stages were run by hand with the Makefile's commands, because a
stage's digest holds its input's path, so ``make`` in a new folder would have
placed the block again. No sign-off was run on run 9b.

Power ratio at SS
-----------------

At SS the idle power is 5.744 mW against 29.589 mW full (19.41%). Leakage is
6.5 times that at TT, and most of the idle power is the ungated control and
``obs_clk`` trees and the leakage of the SLVT clock cells and the LVT flip-flops.
Three attempts stand: the threshold-voltage recovery (23.50% to 20.40% on run
8), fewer SLVT swaps from the earlier setup repairs (SLVT share 11.9%), and the
recovery on run 9 (19.41%). The dynamic idle power alone is about 14% of the
full power at SS, so the limit cannot be met with leakage still at the level
of the flip-flops; it needs a change to the ungated clock groups or to the
flip-flops' threshold voltage, which was not made.

Not done
--------

- A sizing and buffering stage for the ECO was
  tried on run 8's routed database only, did not finish in this session, and is not part of the flow or of
  this record.
- The mutants 2, 16, 25, 92 and 98 survive, argued in the testbench guide.
- The release bars (``signoff run --release``) were not run, since the
  sign-off left items open.
