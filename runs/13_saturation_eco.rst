Run 13: the saturation ECO (version 2) and its first sign-off subset
====================================================================

Run 13 builds version 2 as an ECO on release 1.0's final database and judges
it with the first part of its own sign-off. It ran in a clean checkout at
``/work/r13`` whose ``build`` links to run 12's build folder under
``/var/cache``, so release 1.0's stages are read from there and the ECO's go
to ``build/eco``. The stages ran at eight threads: ``make v2`` at ``1c43061``
up to the detailed route, which a watcher stopped once the route's digest was
written, and then ``make v2`` again at ``5e4b972``, which kept everything to
the route and ran the finish, the swaps, the corner timing, the touched-path
reports and the GDS. Between the two commits only the finish changed (the
recovery of the taps' cost), and the configuration's goals. ``signoff run
signoff/dpd_observer_v2.toml -D build=build/flow -D eco=build/eco --only
lock,design,bench,equiv,crossings,frozen,slack,goals`` and ``make
v2-own-checks`` then ran side by side on the result. Excerpts are in
``runs/13_saturation_eco_excerpt.txt``.

Release 1.0 unchanged
---------------------

``make v2-release`` at the ECO's commit ran ``make views`` for release 1.0
in run 12's build folder. Every one of its 36 stages, from synthesis to the
SDC views, printed ``inputs unchanged, ... kept``: no input file of release
1.0 changed, and no stage ran. Release 1.0's RTL, testbench, model,
constraints and stage scripts are untouched since ``ca81845``. Makefile gained
one line that includes ``eco.mk``, ``scripts/ci.sh`` runs the version 2 bench
and cases beside the release's, and the documents describe version 2.

The patch
---------

The patched RTL's synthesis (``1_synth.v`` in ``build/eco``) is byte for byte
the netlist of the stage trial, as is the patch. The generator lists 12 added
registers and 3 whose next state changes (``read_value[8]``, ``[9]`` and
``[11]``), and after patching its copy of the release netlist every one of
the 9,285 registers takes the patched RTL's next state on three sets of 4,096
random states. ``make v2-patch-fails`` (a patch that decodes address 2 for
``IDENTIFICATION`` bit 9) fails at ``read_value[9]`` as it must.

The clip selects come out of release 1.0's netlist as two nets for each part
(above the range, and below it, the latter inverted), each with two buffered
copies. The edit took the copy with the most setup slack, for instance
``_049635_`` (+56.5 ps in the edit session's ranking) over ``_049634_`` and
``_049648_`` (+20.6 ps each) for the LMS real part. The reset came from the
branch of its tree nearest the register file (``_091247_``, 5.3 um away).
The legaliser placed all 29 new cells with every existing cell locked (total
displacement 20.8 um, none of it on an existing cell). 29 existing nets
changed pins and lost their wires; the incremental global route and the
detailed route (61.5 minutes, 591 violations after the first pass, 0 after
the fourth, 30 GB) rerouted them.

Cost of the taps and its recovery
---------------------------------

Setup at SS through each tapped net, in release 1.0's database and in the
ECO's, from the touched-path reports (each in a fresh session with sign-off's
order of parasitics and constraints), in ps:

.. list-table::
   :header-rows: 1

   * - Tap
     - Net
     - Release 1.0
     - Routed
     - After the swaps
   * - LMS imaginary, above
     - ``_050012_``
     - 49.4
     - 47.3
     - 56.5
   * - LMS imaginary, below
     - ``_050007_``
     - 46.2
     - 46.1
     - 53.9
   * - LMS real, above
     - ``_049635_``
     - 48.1
     - 45.8
     - 45.8
   * - LMS real, below
     - ``_049630_``
     - 36.9
     - 34.3
     - 34.3
   * - LMS write enable
     - ``u_estimation_engine.lms_write``
     - 365.5
     - 349.3
     - 349.3
   * - RLS imaginary, above
     - ``_080932_``
     - 6.8
     - 2.2
     - 6.9
   * - RLS imaginary, below
     - ``_080896_``
     - 9.0
     - 10.9
     - 10.9
   * - RLS real, above
     - ``_081152_``
     - 28.6
     - 28.5
     - 28.5
   * - RLS real, below
     - ``_081149_``
     - 19.8
     - 19.9
     - 19.9
   * - RLS write enable
     - ``u_estimation_engine.rls_write``
     - 419.3
     - 400.4
     - 400.4
   * - Solver gate enable
     - ``solver_gate_enable``
     - 526.9
     - 470.4
     - 470.4

The routed column is the finish session's reading before its swaps. Only the
RLS imaginary select above the range lost slack and was left under 25 ps
(6.8 to 2.2 ps). Seven RVT cells of its worst path went to LVT (three OA21,
an AO211, an AOI21 and two inverters), which took it to 6.9 ps. The other
taps cost 0.1 to 56.5 ps on paths with 34 to 527 ps left and keep their
cells. The stage trial had stopped after six swaps at 6.1 ps, which led to
the limit of ten. The finish session read -410 ps of worst setup after its
swaps, where a fresh session reads +0.6 ps on the same database, so the
finish no longer reports a whole-design figure.

Every new register has at least 116.1 ps of setup into it and 464.4 ps out of
it at SS, and at least 16.3 ps of hold into it (``rls_update.write_taken``)
and 20.9 ps out of it at FF. The read registers went from 163.3, 161.6 and
179.2 ps of setup into them to 153.9, 151.6 and 146.5 ps, and their hold is
unchanged.

Sign-off subset
---------------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 106 s
  PASS  bench        18 of 18 items passed, 240 s
  PASS  crossings    13 of 13 items passed, 251 s
  PASS  equiv        6 of 6 items passed, 332 s
  PASS  frozen       6 of 6 items passed, 442 s
  PASS  slack        48 of 48 items passed, 921 s
  ERROR goals        6 of 7 items passed, 0 s
          error die_area_um2: this run measured no figure die_area_um2; ...
  figures: ... cells_added=29 cells_removed=0 cells_resized=7 cells_moved=0 nets_rerouted=198 ...

``equiv`` proved all 9,294 registers' next states, 202 outputs and 774
macro inputs equal to the patched RTL's netlist. ``frozen`` kept ports,
placement, pins and outline with no change, and the clock tree with only the
twelve new sinks, which the configuration lists with its reason. Every goal
of the ECO passed (0 cells moved, 29 added, 0 removed, 7 resized, 198 nets
rerouted). ``goals`` stops on the locked outline goal alone, whose figure
comes from the layout checks that this subset leaves out, so the subset gives
no verdict for it. The bench ran 38.7 s, under the 40 s budget.

Sign-off slack against release 1.0 (run 12's sign-off), in ps:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Version 2
     - Worst path in version 2
   * - setup, func, SS
     - +0.535
     - +0.613
     - ``u_sample_reader.tag_last[21]`` to an RLS partial-product register, untouched
   * - hold, func, SS
     - +34.884
     - +30.183
     - ``u_lms_update.step_pending[2]`` to ``step_real[22]/SI``
   * - hold, func, FF
     - +5.508
     - +4.791
     - ``ref_data_port[19]`` to ``reference_write_lane[0][19]``
   * - hold, shift, FF
     - +5.508
     - +3.219
     - ``u_ring_node.request`` to ``u_request_sync.stage_1``
   * - setup, shift, SS
     - +4,618.992
     - +4,618.731
     -

Every figure passes. The hold losses come from the clock, not from new logic:
the clock report shows the solver region's latest flop arrival at SS going
from 295.6 to 307.6 ps and the control region's from 305.2 to 307.8 ps, since
the two solver leaves and one control leaf carry the new sinks and were
rerouted. The paths that lost hold are captured on those leaves or on their
neighbours. The release's hold ECO had left 5 ps at every endpoint, and two
endpoints now sit under that floor (+4.8 and +3.2 ps), with 0 ps as the
limit. The ECO repairs only misses, so they stay as they are and are listed.

Own checks on the ECO database
------------------------------

Every own check ran with ``make v2-own-checks``, and every one passed. The patch check's twin, four-state and its twin, scan shift (16 of 16 chains,
9,259 flops; chains 2 and 3 grew by five flops and chain 4 by two) and its
twin, the clock report and its twin, the SLVT share and its twin (12.1%,
13,123 of 108,114 cells) and the floorplan check (every item, among them 9,259
scan flops, 16 chains, the ECO's chain list equal to the netlist, signals on
M2 to M7) passed. Clock report: SS insertion
307.8 ps (flops) and 302.7 ps (memories), skew 45.2 ps, gate spread 0.7 ps;
FF 210.7 ps, 206.7 ps, 32.6 ps and 0.8 ps, against 306.0, 301.7, 43.3 and
0.7 ps (SS) in release 1.0.

The power ratio and its twin passed on the ECO's netlist and parasitics,
with the bench's idle and full-load windows unchanged (2,228 to 6,226 ns and
19,502 to 30,342 ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.0 idle / full (mW)
     - Version 2 idle / full (mW)
     - Release 1.0 ratio
     - Version 2 ratio
   * - SS
     - 4.314116 / 29.070723
     - 4.320129 / 29.096102
     - 14.8401%
     - 14.8478%
   * - TT
     - 2.869 / 33.603
     - 2.877895 / 33.635712
     - 8.5392%
     - 8.5561%

The change costs 6.0 uW of idle power at SS (leakage of 29 cells and the
seven swapped ones, and the clock of the two control-region registers), of
the 46 uW that release 1.0 had left under 15%. The ratio at SS is now 0.15
points inside the limit.

Goals derived from the trial
----------------------------

The stage trial (the same stages on the same inputs, run before the make
with six swaps at most) gave 29 cells added, 0 moved, 0 removed and 198 nets
rerouted. The patch adds exactly 29 cells, so ``cells_added`` is bounded at
29 and any extra cell fails. Of the 198 rerouted nets, 29 are the existing
nets whose pins changed and 29 are new, one for each new cell; the rest are neighbours that the
detailed router moved. The bound of 220 leaves 10% over the trial for a
router that moves a few more neighbours. ``cells_resized`` is bounded at 20:
ten swaps for each of two taps, where the trial needed one tap.

CI
--

``make ci`` in a clean checkout with an empty ``HOME``, at eight threads,
ended in ``7 passed, 0 failed`` after 19 min 2 s of wall time, version 2's
jobs included (its cases against the patched generator, and ``--only
lock,design,bench`` of the version 2 configuration on the patched copy).

Not run, and open
-----------------

- The full ``--record`` sign-off of version 2 and its ``--release`` run have
  not been run. The ECO's own goals pass, but version 2 is not signed off.
- ``make v2`` wrote the ECO's GDS, but ``drc``, ``lvs``, ``routing``,
  ``antenna``, ``grid``, ``ir`` and the other checks outside the subset have
  not run on it; the full ``--record`` run does them.
- ``make v2-handoff`` has not been run.
- The edit session ranks a tap's candidates with slacks read with the
  constraints before the parasitics, which are not sign-off's (22.8 ps there
  for a net that reads 6.8 ps in sign-off's order). Only the ranking uses
  them.
- Two hold endpoints sit under the release's 5 ps floor (above).
