Run 14: version 2 sign-off, release run and hand-off (release 1.1)
=====================================================================

Run 14 signs off version 2, the saturation ECO that run 13 built on release
1.0's routed database, and hands it off. It builds no layout: every stage of
``make v2`` was kept from run 13's build folder, whose inputs it shares byte
for byte, and every one of release 1.0's 36 stages printed ``inputs
unchanged, ... kept``. The build folder lies under ``/var/cache``, with
``build/flow`` (release 1.0, run 12) and ``build/eco`` (version 2, run 13)
in it. Each step ran in a clean checkout of the commit named with it, at
eight threads for the stages and ``-j 12`` for the sign-off command.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
     - Result
   * - Record
     - ``4af2379``
     - ``make v2-signoff ECO_SIGNOFF_ARGS="--record -j 12"``
     - ``SIGNOFF PASS dpd_observer_v2: 29 passed``; the own checks could
       not start (below)
   * - Hand-off
     - ``cd8bfaa``, ``2568a97``, ``d614e29``
     - ``make v2-handoff``
     - every view read back, both SDC checks and the LEF check pass; the
       report assembled again at each later commit
   * - Own checks
     - ``d614e29``
     - ``make v2-source v2-own-checks``
     - every own check and its failing twin pass
   * - Release
     - ``d614e29``
     - ``signoff run signoff/dpd_observer_v2.toml -D build=build/flow -D
       eco=build/eco --release -j 12``
     - ``SIGNOFF PASS dpd_observer_v2: 30 passed``, the record's 20 figures compared

``d614e29`` is the commit that holds the record (``runs/signoff.csv`` gains
the 18 rows of ``dpd_observer_v2``, and release 1.0's rows are unchanged).
Excerpts are in ``runs/14_v2_signoff_excerpt.txt``.

Sign-off of version 2
---------------------

The full run of ``signoff/dpd_observer_v2.toml`` passed every check that
applies (29): lock, design, bench, equiv, crossings, frozen, slack and goals,
as in run 13's subset, and size, structure, coverage, placement, grid, lvs,
parasitics, electrical, corners, macros, gatesim, power, mutants, drc,
exceptions, constrained, clocks, sdc, ir, routing and rtl. The longest,
``rtl``, ended 5,015 s after the start. Antenna (the kit has no antenna
rules), rebuilt, levels and faults do not apply, and record wrote the
figures. Every goal passed, the locked outline goal included:

.. list-table::
   :header-rows: 1

   * - Goal
     - Version 2
     - Bound
   * - ``bench_capture_cycles``
     - 12,139
     - at most 12,300
   * - ``die_area_um2``
     - 42,107
     - at most 42,110
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_added``
     - 29
     - at most 29
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 7
     - at most 20
   * - ``nets_rerouted``
     - 198
     - at most 220

Figures against release 1.0, whose figures come from run 12's sign-off report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Version 2
   * - Setup, ``func``, SS / TT / FF
     - +0.535 / +179.142 / +244.280 ps
     - +0.613 / +178.963 / +244.052 ps
   * - Hold, ``func``, SS / TT / FF
     - +34.884 / +16.270 / +5.508 ps
     - +30.183 / +15.428 / +4.791 ps
   * - Hold, ``shift``, FF
     - +5.508 ps
     - +3.219 ps
   * - Setup, ``shift``, SS
     - +4,618.992 ps
     - +4,618.731 ps
   * - Registers proved by ``rtl`` (next state)
     - 9,307 of 9,309
     - 9,319 of 9,321
   * - Cell area
     - 13,975.5 um2
     - 13,981.2 um2
   * - Wire length
     - 651,984 um
     - 652,572 um
   * - Total power over the full-load window (TT)
     - 114.422 mW
     - 114.455 mW
   * - Static IR drop, VDD / VSS
     - 0.601% / 0.525%
     - 0.601% / 0.525% (the same worst cells)
   * - Worst slew, capacitance (SS)
     - 0.3157 ns of 0.32 ns, 15.59 fF of 23.04 fF
     - the same pins and values
   * - DRC
     - 0 judged markers, 89 of 441 windows
     - 0 judged markers, 89 of 441 windows (35,528 markers in the 17 rules
       that stock blocks break too, not judged)

The ``rtl`` check proves 9,319 of 9,321 registers' next states; as in release
1.0, two compare points (``u_basis_generator.fourth_carry[29]`` and
``[3]``) rest on 64 random runs of 20,000 cycles rather than a proof, and
the tool says so in a note. This was in release 1.0's sign-off too and was
not listed until now.

Own checks on the ECO database
------------------------------

The record's make went on to the own checks, which failed to start: the
version 2 tree in ``build/eco/tree`` still linked into the checkout of run
13, which had been removed, so ``make -C build/eco/tree`` found no
``verification.mk``. ``v2-source`` now makes those links on every call
(``c9c5630``), and ``make v2-source v2-own-checks`` at ``d614e29`` ran them
again on the same database. Every one passed: four-state and scan shift
(16 of 16 chains, 9,259 flops), the clock report (307.8 ps largest
insertion, 45.2 ps skew and 0.7 ps gate spread at SS; 210.7 ps, 32.6 ps and
0.8 ps at FF), the power ratio (14.8478% at SS, 8.5561% at TT, the same
figures as run 13), the SLVT share and the floorplan check, each failing
twin and ``v2-patch-fails`` as well.

Release run
-----------

``signoff run signoff/dpd_observer_v2.toml -D build=build/flow -D
eco=build/eco --release -j 12`` in a clean checkout of ``d614e29`` ended in
``SIGNOFF PASS dpd_observer_v2: 30 passed``. It repeated the 29 checks of the
record run with the same results, and ``record`` compared all 20 figures with
``runs/signoff.csv`` and passed. ``rtl`` took 5,548 s.

Hand-off of version 2
---------------------

``make v2-handoff`` first stopped in the LEF check, since the ECO build has
no floorplan stage and so no ``floorplan_size.txt``; it now reads release
1.0's, whose outline the ECO keeps (``cd8bfaa``). The second try built every
view, and the hand-off report then carried release 1.0's power ratio:
``handoff.mk`` exports ``POWER_REPORT`` with the release's build folder, and
the sub-make for the ECO kept it. ``make v2-handoff`` now names the ECO's
power report, and ``scripts/handoff_power_check.sh`` stops a report of
another build's database (``2568a97``); ``make handoff-report-fails
BUILD=build/eco`` showed it failing on a copy that names another database.
The third try kept every view and rebuilt the report with the ECO's power
(14.8478% at SS, 8.5561% at TT).

Every view was read back by its tool, the LEF check passed, and both modes'
hand-off SDCs give sign-off's worst setup and hold at SS and FF to 0.000 ps.
``scripts/handoff_compare.py build/flow/handoff build/eco/handoff`` lists the
differences (excerpt file): the abstract is byte for byte release 1.0's; no
timing model table moved by more than 3.2 ps (``scan_out[4]``), and the data
buses by 0.31 ps or less; the SDCs keep every budget and name other reference
registers near the mean arrival for ``core_clk`` and ``scan_clk``; shift mode
carries ``scan_en``'s value on 9,270 pins, twelve more. The integration notes
give the full list.

CI
--

``make ci`` in a clean checkout of ``cfa7eff`` with an empty ``HOME``, at
eight threads, ended in ``7 passed, 0 failed`` in about 16.5 minutes of wall
time, taken from the times at which the run started and its log ended.

Not run, and open
-----------------

- Two hold endpoints stay under the release's 5 ps floor (+4.791 ps in
  ``func`` and +3.219 ps in ``shift``, both at FF), because the rerouted
  leaves that carry the new flops arrive later. Sign-off's limit is 0, and
  both pass.
- The edit session ranks a tap's candidates with slacks read before the
  parasitics; the finish session's whole-design slack after its swaps is not
  sign-off's and is not reported.
- The saturation scripts repeat parts of the release's scripts (the reading
  of the database and constraints, the corner timing).
- The bench's 40 s budget holds only on a lightly loaded machine.
- Mutant survivors 2, 25, 92 and 98, argued in the testbench guide.
- Two ``rtl`` compare points rest on random simulation (above).
- Release 1.0's hand-off was not built again after ``handoff.mk`` gained the
  power check. Its stages' inputs are unchanged, so make would keep them and
  only assemble the report again.
