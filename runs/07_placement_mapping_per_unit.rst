Placement with one mapping run per unit
=======================================

Run 6 missed the placed target by 49 ps, and every unit of the engine missed
it by about the same amount (-60 to -96 ps). This run finds the cause in
synthesis, changes the mapping and the CORDIC's adders, and meets the target
without a new pipeline stage, so the loop budget of the specification is
unchanged.

Diagnosis
---------

Two trial syntheses of the RTL of run 6 at ABC delay targets of 450 and
530 ps gave the same netlist, bit for bit (``cmp``), and ABC's own report
read the same delay for both::

    ABC: ... Area = 8921.37 ( 75.6 %)   Delay = 725.51 ps

(run 6 at 650 ps: ``Delay = 744.79 ps``). Where the target is out of reach,
ABC takes the delay of the slowest path as the required time of every path
and recovers area up to it, so the whole flat block was mapped to the
slowest path, and placement then added its wires to every unit alike. Those
two trial placements were stopped, since their netlist was run 6's.

Mapped with an ABC run for each unit of the internal-structure table
(``SYNTH_PARTITIONS=1``, small arithmetic modules and wrappers flattened into
their units first), ABC reported 727.5 ps for the CORDIC and at most
649.1 ps for every other unit, at a target of 650 ps. The CORDIC was then
the only unit that could not reach the target.

OpenSTA on the CORDIC alone, mapped as in the flow and with no wires, showed
why: the worst path (820.9 ps) was the two iterations of a stage, and ABC had
rebuilt each 21-bit add as a chain of 13 to 15 AO/OA/MAJ cells. The CORDIC
now uses ``prefix_adder``, a Kogge-Stone adder whose combined group
generates are kept as nets, the first iteration's direction is registered
with the stage's input, and the second iteration is computed for both
directions and selected by the sign of the first. The results are those of
the plain stage: the bench passed bit-exact against the model (18 of 18
items of ``signoff run --only lock,design,bench``). The CORDIC alone:

.. list-table::
   :header-rows: 1

   * - CORDIC version
     - Worst path, OpenSTA, no wires (ps)
     - Cell area (um2)
   * - Run 6 (plain adds)
     - 820.9
     - 1,411.9
   * - Prefix adders
     - 790.9
     - 1,610.8
   * - Prefix adders on z and the gain add too
     - 755.8
     - 2,035.9
   * - Second iteration for both directions
     - 685.5
     - 2,439.9
   * - The same, only combined nodes kept, target 580 ps
     - 664.6
     - 2,061.8

The first version kept whole level arrays, and synthesis then inserted a
buffer for every carry passed on and every constant position (about 7,000
BUFx2 in the CORDIC, after ABC's estimate). Keeping only the combined nodes
left 544. A first placement of these netlists at targets of 650 and 580 ps
was stopped for that reason.

A second cause stopped the next attempt: placement now buffers ``scan_en``
with the net free of case analysis, and ``repair_design`` failed on it::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_capture_gate.u_icg/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

The clock gates' dont_touch is now lifted for that repair and set again after
it, and a gate that the repair resized gets its cell back.

Result
------

``make place BUILD=build/flow-q580 MAPPING_TARGET=580 THREADS=6`` and the
same at 520 ps into ``build/flow-q520``, side by side, about 70 minutes each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7, 580 ps
     - Run 7, 520 ps
   * - Synthesised cells
     - 91,918
     - 101,027
     - 101,027
   * - Synthesised area (um2, macros included)
     - 17,777.8
     - 18,628.9
     - 18,632.3
   * - ABC delay, slowest unit / the others (ps)
     - 744.8 (flat)
     - 660.3 (CORDIC) / at most 581.3
     - 660.3 (CORDIC) / at most 581.3
   * - Outline (um, square)
     - 200.88
     - 205.20
     - 205.20
   * - Utilisation over the L, start / end of placement
     - 53.61% / not recorded
     - 53.59% / 54.22%
     - 53.59% / 54.26%
   * - Worst setup slack before setup repair (ps)
     - -448.4
     - -261.5 (885 endpoints)
     - not recorded
   * - Worst setup slack at SS, ideal clocks (ps)
     - -96.0
     - +2.4
     - +1.4
   * - Total negative slack (ns), violating endpoints
     - -22.7, 897
     - 0.0, 0
     - 0.0, 0
   * - SLVT share
     - 18.4%
     - 23.5%
     - not recorded
   * - Global route estimate, overflow
     - 0
     - 0 (M2 43%, M3 42%)
     - 0

The placed target (at least -47 ps) is met at both targets, by 49 ps. The
worst placed paths are now spread over the solver's LMS step, the
correlator's multiplier, the coefficient bank and the CORDIC, each within
10 ps of zero. The flow takes 580 ps as its default, since 520 ps gave no
better slack. The layout picture ``layout_place.png`` is this run.

The report (``3_place_timing.txt``) begins::

    corner SS, ideal clocks, uncertainty and derates from the SDC
    worst_setup_slack_ps 2.4
    total_negative_slack_ps 0.0
    violating_endpoints 0

Clock stage on the placement of run 6
-------------------------------------

The new clock-stage steps (sinks on branch nets moved behind a buffer of
their own, the tree builder's dummy loads no longer counted as branches)
were first tried on the placement of run 6 with 3 threads, in a scratch
folder. The stage moved sinks of 24 branch nets. The own clock report on
that tree, with placement parasitics, against run 6's report on its global
route (also placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6, global route
     - New clock stage, after the tree
   * - Skew over all core_clk sinks, SS / FF (ps)
     - 97.2 / 63.5
     - 48.4 / 32.7
   * - Capture, log, control region skew at SS (ps)
     - 89.2, 69.8, 87.6
     - 41.5, 0.1, 39.7
   * - Largest insertion at SS, flops / memories (ps)
     - 230.6 / 230.3
     - 228.3 / 228.7

The two reports are of different stages (the global route adds repair
buffers), so the comparison shows the direction and not the exact gain.
The shift-mode hold stage on run 6's tree took the shift-mode hold slack
from -97.8 ps (122 endpoints) to +15.1 ps with 220 buffers.

Clock tree and global route
---------------------------

The same build then went through the clock stage, the shift-mode hold stage
and global route (``make global-route BUILD=build/flow-q580 THREADS=12``).
The first clock stage stopped in the tree builder's net repair::

    [WARNING ODB-1202] InsertBufferBeforeLoads: Target net 'ring_clk' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net ring_clk

The ``ring_clk`` mux had been placed 190 um from its pin (at 6, 205 um, the
mux at 89, 98 um). The clock port nets are now freed before the tree is
built. The second attempt:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Setup after the tree, both corners (ps), TNS (ns)
     - -121.7
     - -36.6, -1.7 (174 endpoints)
   * - Hold after the tree (ps)
     - clean
     - +13.0, 0 endpoints
   * - Branch nets split, balance buffers, hold buffers
     - none, 152, 2,698
     - 20, 201, 46
   * - Shift-mode hold before / after its stage (ps)
     - not run
     - -136.0 (54 endpoints) / +15.0, 121 buffers
   * - Setup at global route (ps), TNS (ns), endpoints
     - -159.6, -115.9
     - -71.8, -17.7, 786
   * - Hold at global route (ps)
     - +11.5
     - +11.4
   * - Overflow
     - 0
     - 0 (M2 44%, M3 42%)

The own clock report on the global-route database, placement parasitics
(``make clock-report BUILD=build/flow-q580 DATABASE=build/flow-q580/5_1_global_route.odb SPEF=none``,
excerpt in ``07_clock_report_grt_SS.txt``): skew 71.6 ps at SS and 47.3 ps
at FF (limit 80), largest insertion 231.8 ps at flops and 218.0 ps at
memories (limit 350), gate spread 0.0 ps: CLOCK REPORT PASS at both corners.
The report first failed with no ``ring_clk`` sinks, since it stopped at the
buffer on the port net; it now traces a port through buffers and inverters.

The setup misses are wires, not logic depth. Read with placement parasitics
on the same database, the worst slack is -36.6 ps, and the violating paths
spread over the basis generator into the correlator's multiplier (53
endpoints, -36.6 ps), the solver (51, -18.6 ps), the LMS step into the
coefficient bank (24, -22.8 ps) and smaller groups, all within 40 ps; the
worst global-route path runs through a buffer tree of BUFx2 cells with
110 ps slews on a Booth digit select. They are left to a setup repair after
the tree and to the ECO stage, and call for no RTL change.

RTL freeze
----------

The RTL is frozen at the commit that carries this record. The runs of this
record call for no more RTL change: the placed target is met with no
violating endpoint, the bench passes bit-exact (18 of 18 items), coverage is
99.3% of lines and 99.4% of branches, mutants are at 27 of 30 and 17 of 20
(``signoff run --only mutants,coverage``, same survivors as before), and the
remaining setup misses are physical. A later RTL change needs a reason from
a report, a review or a failing test.

Detailed route and finish
-------------------------

Detailed routing was started at -71.8 ps at global route with no overflow,
since the misses were physical and the routed build was needed for the
gate-level checks of the frozen RTL (``make route BUILD=build/flow-q580
THREADS=12``). It ended with 0 violations after 1 h 10 min, at a peak of
33 GB::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:37:44, elapsed time = 01:09:51, memory = 29214.64 (MB), peak = 32947.34 (MB)

The finish stage (fill, extraction, timing at both corners on the extracted
parasitics, ``07_final_timing.txt``)::

    worst_setup_slack_ps -80.3
    total_negative_slack_ps -12997.2
    violating_endpoints 648
    worst_hold_slack_ps -0.9
    hold_violating_endpoints 1

against -249.9 ps and -224.1 ns in run 5. The worst path runs from the
sample reader's block tag into the solver's third multiplier (-80.3 ps).
The picture ``layout_route.png`` is this build. ``report_clock_skew`` in that
file reads 223.2 ps for ``core_clk``; the own clock report on the routed
database gives the skew by region (sign-off run of this build).

Full sign-off
-------------

``make signoff BUILD=build/flow-q580 THREADS=12 SIGNOFF_ARGS="--record -j 12"``
ran every check on the routed GDS of this build in both modes and ended in
SIGNOFF FAIL, with 19 checks passed (lock, size, structure, design, bench,
placement, coverage, equiv, lvs, parasitics, corners, macros, drc, mutants,
constrained, exceptions, sdc, routing, goals). ``runs/signoff.csv`` holds the
figures that this run recorded. The build folder, with the run's reports,
was lost with its machine before excerpts of them were committed; the items
below were read from the run's printed summary, and run 8 rebuilds the same
design from the committed files to repeat them.

- gatesim, grid, ir, power and record failed only because their pending rows
  had nothing left to fail under them.
- crossings: 6 of 13 items passed; the failing items were not read in full
  before the reports were lost.
- rtl: 531 of 9,350 registers' next states differ (the first ones named
  are the register file's ``access_refused`` and ``read_value``), 264 RTL
  registers and 115 netlist registers (the lockup latches among them) have
  no partner.
- slack: setup -80.3 ps at SS (648 endpoints); functional hold -2.9 ps
  (``scan_in[6]`` into a CORDIC register's scan input); shift-mode hold
  -23.8 ps at SS and up to -31 ps at TT and FF into the feedback crossing's
  read data (130 endpoints).
- clocks: port register skew 57.0 ps for ``obs_clk`` against 47.05 ps.
- electrical: 52 pins over the slew limit (worst 0.459 ns against 0.32 ns),
  and ``scan_clk`` meets logic with no port buffer.
