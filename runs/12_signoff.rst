Run 12: hold ECO, shift-mode hand-off SDC and the full sign-off
================================================================

Run 12 (``build/flow`` of a clean checkout of ``7b99cef`` at ``/work/r12``,
its build folder under ``/var/cache``) is ``make signoff SIGNOFF_ARGS="--record
-j 12"`` at eight threads. It adds two changes to run 11: the hold ECO stage
after the leakage recovery, and a shift-mode hand-off SDC whose case values do
not contradict each other.

The build folder began as a copy of run 11's, with every file from the finish
on deleted. The flow reruns a stage when the content of its inputs changes, so
every stage up to the recovery was kept: their inputs are byte for byte those
of run 11. The hold ECO, the finish, the corner timing, the GDS and the views
ran anew.

The first ``make signoff`` was given ``--record --release`` together. The
sign-off command refuses that pair (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``) before any check, so
that make was stopped during its own checks, and ``make signoff
SIGNOFF_ARGS="--record -j 12"`` was started again in the same checkout. Every
stage was kept by its digest, and the sign-off ran in full. ``make
power-ratio`` and ``make handoff`` ran beside it on three other cores, from
the same routed files.

The shift-mode hold miss
------------------------

Run 11 missed shift-mode hold at FF by 2.2 ps at one endpoint. In shift mode
every register runs on ``scan_clk``, so the ring node's request, a clock-domain
crossing in function mode, is a hold path into the request synchroniser. Its
capture clock arrives through the core tree at 220.8 ps and its launch clock
through the shallow ring tree at 104.6 ps. The shift-hold stage had put two
HB4 delay cells on the path (+14.4 ps on placement parasitics), routing took
it to -2.2 ps, and the recovery had already left every cell of the path on
RVT.

The hold ECO swaps the register that launches such a path to its next slower
flavour, which keeps every wire. On run 12 it found that endpoint alone:

::

  choose shift fast, after 0 earlier swaps: before worst_setup_slack_ps 4769.19 worst_hold_slack_ps -2.23 setup_violating_endpoints 0 hold_violating_endpoints 1
  round 1: u_request_sync.stage_1$_DFF_PN0_/D -2.23 ps, launched by u_ring_node.request$_SDFFE_PP0P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
  check func slow: u_ring_node.request$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R setup slack at its outputs 562.78 ps
  check shift slow: u_ring_node.request$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R setup slack at its outputs 9387.75 ps

Every check session passed, and each worst slack was unchanged but shift-mode
hold at FF. Two other fixes were tried on run 11's final database before the
stage was written, in one session that swapped each candidate and read the
endpoint: the path's shared inverter to ``INVxp67`` gave -0.01 ps and to
``INVxp33`` +10.24 ps. The inverter also drives three ring-node registers, and
the flow bars the weak inverters, so the register swap (+6.03 ps at the
endpoint, +5.51 ps worst) was taken.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to recovery (kept from run 11)
     - as run 11: routed with 0 violations, +0.4 ps after the ECO's 27 swaps, 15,743 recovery swaps
   * - hold ECO
     - 0 swaps in function mode (+5.51 ps at FF), 1 in shift mode (-2.23 to +5.51 ps at FF); four checks pass
   * - finish (both corners, function mode)
     - setup +0.5 ps at SS, hold +5.5 ps at FF, no violating endpoint

Corner timing
-------------

Each mode at each corner in a session of its own (``6_timing_*.txt``), against
run 11:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Hold, run 11 (ps)
   * - function, SS
     - +0.5
     - +34.9
     - +34.9
   * - function, FF
     - +244.3
     - +5.5
     - +5.5
   * - shift, SS
     - +4,619.0
     - +34.9
     - +34.9
   * - shift, FF
     - +4,769.2
     - +5.5
     - -2.2 at 1 endpoint

The five worst register-to-register setup paths at SS are run 11's (+0.5,
+1.4, +1.5, +1.7 and +2.3 ps, from the sample reader into the RLS partial
products and inside the coefficient bank). Hold at FF in shift mode now reads
+5.5 ps into the capture memory's write lanes, then +6.0 ps from
``u_ring_node.request`` into ``u_request_sync.stage_1``.

Sign-off
--------

``SIGNOFF PASS dpd_observer: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (``runs/12_signoff_excerpt.txt``). ``slack``
passes 48 of 48 items, ``electrical`` 13 of 13, and ``rtl`` 7 of 7 in 6,375 s.
The run wrote its 18 figures to ``runs/signoff.csv``. Sign-off's worst slacks
(``build/signoff/full/timing/MODE/CORNER/sta.tsv``) are the flow's:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Setup TT (ps)
     - Hold TT (ps)
   * - function
     - +0.535
     - +34.884
     - +244.280
     - +5.508
     - +179.142
     - +16.270
   * - shift
     - +4,618.992
     - +34.884
     - +4,769.185
     - +5.508
     - +4,713.766
     - +16.270

The mutant survivors are run 11's four (2, 25, 92 and 98). The ``drc`` check
ran its deck on a sample of the die's windows, and markers in the 17 rules
that stock blocks also break are not judged, as the tool's notes say.

Own checks
----------

Every own check and its failing twin passed after the sign-off in the same
make: four-state, scan shift (16 of 16 chains), clock report (SS: insertion
306.0 ps flops and 301.7 ps memories, skew 43.3 ps, gate spread 0.7 ps; FF:
210.0 ps, 206.0 ps, 31.8 ps, 0.8 ps), power ratio, SLVT share (12.1%, 13,123
of 108,085 cells), the hold ECO's check (its twin fails at -13.88 ps) and the
floorplan check. The first make had run four-state and scan shift with their
twins before it was stopped, and those passed too.

Release
-------

``signoff run signoff/dpd_observer.toml -D build=build/flow --release -j 12
--out build/signoff/release`` ran on run 12's build after the record was
committed (``1e8d044``, pulled into the checkout, which changed only documents
and run records). It ended in ``SIGNOFF PASS dpd_observer: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, with ``record``
comparing the figures against ``runs/signoff.csv`` (``runs/12_release_excerpt.txt``).
Its ``rtl`` check took 7,417 s.

Power
-----

``make power-ratio`` on run 12 (``build/flow/power/power_ratio.txt``):

::

  TT: idle 2.869426 mW, full 33.602909 mW, ratio 8.5392%, limit 15%, PASS
  SS: idle 4.314116 mW, full 29.070723 mW, ratio 14.8401%, limit 15%, PASS

Run 11 read 2.869432 and 4.314141 mW idle. The group table differs from run
11's only in the one register that moved from L to R (register leakage at SS
in the full window 0.2256 to 0.2255 mW).

Hand-off
--------

``make handoff`` on run 12: the LEF check passes, and both modes' SDC checks
give the flow's worst setup and hold at SS and FF to 0.000 ps, which are also
sign-off's (integration notes, Constraints).

Not done
--------

- The hold ECO and the apply scripts read swap lists with the same code as the
  recovery's, which is not shared, because sharing it would have changed the
  recovery's inputs after run 11's build was kept.
