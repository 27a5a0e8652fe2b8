Integration notes
=================

``dpd_observer`` is a flat hard block with an L-shaped outline, hardened once
and placed four times in the radio, once for each transmit chain. The copies
share one layout and differ only in the ``ring_node_id`` strap. Every port is
registered at the block boundary, and the block takes its supply from the top
level through M7 straps.

The figures on this page come from run 12 (``build/flow``), made in a clean
checkout at commit 7b99cef. Its hand-off set was built by ``make handoff`` in
``build/flow/handoff`` from that run's own routed files. The full sign-off of
run 12 (``build/signoff/full``) ended in SIGNOFF PASS with 28 checks passed,
and the release run on the same build passed as well, so run 12 is release
1.0. Setup and hold
are met in both modes at every corner, the ``electrical`` check passes, and the
idle-to-full power ratio meets its limit at TT and at SS (Power).

Against run 9, the outline, the notch, the pin positions and the supply straps
are unchanged. The scan chains keep their lengths but carry 11 lockup latches
instead of 5. The slew misses and the power ratio miss of run 9 are closed, and
the port arcs of the timing models, the clock insertion delays, the IR drop and
the power figures changed. Every table below gives run 12.

Release 1.4 (version 4)
-----------------------

Release 1.4 is version 4 of the block, version 3 with the engine emptied by
an abort, laid out again through the whole flow in ``build/v4`` (run 23,
``runs/23_v4_build.rst``). Its sign-off at commit ``ee09c48`` and its release sign-off at
``d32055b``, which holds the record, both ended in SIGNOFF PASS, so release
1.4 is the release to integrate. Its hand-off set is
``build/v4/handoff`` (``make v4-handoff``). What differs in release 1.4 from
release 1.3 is listed here.

Function. After a ``DISARM`` in processing, the next capture starts from
phase zero whatever cycle the abort fell in (interface page, Capture). In
releases 1.1 and 1.3 a ``DISARM`` taken while the CORDIC vectored a valid
block left that block's phase to be taken up by the next capture, so that capture's log words before its first valid block, and
``PHASE`` after a capture with no valid block, carried the aborted block's
phase. Software that discarded the log entries of a capture after an abort
needs no change. No register, field, reset value or port changed, and
``IDENTIFICATION`` reads the same value.

Layout. The floorplan, pin, power-grid and clock scripts are release 1.0's,
so the outline, notch, pin positions and supply straps are the same, and the
abstract is byte for byte release 1.3's. The netlist, GDS, parasitics,
timing models and scan chains are new, so tester patterns must be generated
again from ``build/v4/scan_chains.txt``. The timing models' tables moved by
up to 192 ps at SS (``scan_in[10]``) and the functional ports' by up to
187 ps (``fb_data[80]``) against release 1.3's, and both SDCs keep their
budgets (``runs/23_handoff_compare.txt``). Run 23's own checks give an
idle-to-full standard-cell power ratio of 14.2820% at SS and 8.4974% at TT,
a largest ``core_clk`` insertion of 322.4 ps at SS (326.0 ps at the macros)
and 228.4 ps at FF, and 58.7 ps of skew and 0.3 ps of gate spread at SS.
Its sign-off reads setup +2.419 ps, hold +0.576 ps (shift mode at FF,
from ``scan_in[13]``; function mode +5.059 ps), 32.277 ps of clock-pin slew
at TT, 114.794 mW over the full-load window and a static IR drop of 0.572%
on ``VDD`` and 0.886% on ``VSS``. The figures that involve the banks are estimates
(Estimates).

Release 1.3 (version 3)
-----------------------

Release 1.3 is version 3 of the block, version 2 with two faults of its
estimation mended, laid out again through the whole flow in ``build/v3``
(run 22, ``runs/22_v3_build.rst``). Its release sign-off at commit
``1553dac`` ended in SIGNOFF PASS. Release 1.4 replaces it, since release 1.3
has the abort fault that version 4 mends. Its hand-off set is ``build/v3/handoff`` (``make v3-handoff``).
What differs in release 1.3 from release 1.1 is listed here.

Registers. ``PHASE`` holds the phase of the last completed capture from the
cycle after that capture's strobe until the next capture completes. In
release 1.1 it reads the estimate of the capture under way during processing,
and after an abort the phase of the aborted capture's last finished block, or
0. No register, field or reset value changed, ``IDENTIFICATION`` reads the
same value, and the interface is version 2.

Coefficients. The four entries of the RLS matrix take one common shift
(specification, Per block). Release 1.3's coefficients therefore differ from
release 1.1's for every capture in which a matrix entry exceeds 18 bits, as
it does in the testbench's workload captures at the reset settings. A narrowband reference at
the reset settings converges, where release 1.1's linear coefficients climb
to their limits and set ``STATUS.SATURATED``. Expected coefficients taken
from release 1.1 must be taken again.

Layout. The floorplan, pin, power-grid and clock scripts are release 1.0's,
so the outline, notch, pin positions and supply straps are the same. The
netlist, GDS, parasitics, timing models and scan chains are new, so tester
patterns must be generated again from ``build/v3/scan_chains.txt``. Run 22's
own checks give an idle-to-full standard-cell power ratio of 13.9843% at SS
and 8.1625% at TT, a largest ``core_clk`` insertion of 311.2 ps at SS and
215.7 ps at FF, and 43.7 ps of skew and 0.3 ps of gate spread at SS. Its
sign-off reads setup +0.549 ps, hold +6.551 ps, 31.39 ps of clock-pin slew at
TT, 114.518 mW over the full-load window and a static IR drop of 0.492% on
``VDD`` and 0.891% on ``VSS``. The figures that involve the
banks are estimates (Estimates). The views have not been compared one by one
with release 1.1's, whose build is not on hand here.

Release 1.1 (version 2)
-----------------------

Release 1.1 is version 2 of the block, an ECO on release 1.0's routed
database. The figures in this section come from run 14: the ECO database that
run 13 built in ``build/eco``, the full sign-off of version 2's configuration
on it, and ``make v2-handoff`` into ``build/eco/handoff``. That sign-off (at
commit 4af2379) and its release run (at d614e29, which holds the record) both
ended in SIGNOFF PASS, so version 2
is release 1.1. Every other section
of this page gives release 1.0 (run 12), and what differs in release 1.1 is
listed here.

Registers. ``STATUS`` bit 11 is ``SATURATED``, a sticky bit that every clipped
LMS or RLS coefficient write sets and that software clears by writing 1, with
the rules of bits 10 to 8. ``IDENTIFICATION`` reads ``0x4450_0202`` at two
multipliers, where release 1.0 reads ``0x4450_0102``, so software that checks
the version field must accept 2. The first read that can return the bit is
taken two ``core_clk`` cycles after the clipping write (interface page,
Coefficient saturation). No other register, field or reset value changed.

Unchanged. The ports, their positions and layers, the outline and notch, the
supply straps, the budgets and the clocks. The abstract ``dpd_observer.lef`` is
byte for byte release 1.0's. Sign-off's ``frozen`` check kept the ports, pins,
outline, every existing cell's place and the clock tree but for the twelve new
sinks.

Changed views, against release 1.0's hand-off set, as
``scripts/handoff_compare.py build/flow/handoff build/eco/handoff`` reports
them (run 14's record holds its output):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change in release 1.1
   * - ``dpd_observer.v``, ``.spef``, ``.gds``
     - 29 cells added (108,132 instances without filler and tap cells,
       against 108,103), 7 cells resized from RVT to LVT, 198 nets rerouted
   * - ``dpd_observer_ss.lib``, ``dpd_observer_ff.lib``
     - No table value of any port moved by more than 3.2 ps (``scan_out[4]``).
       Of the functional ports, ``core_clk``'s tables moved by up to 3.0 ps at
       SS, ``ref_trigger``, ``ref_valid`` and the ``core_rst_n`` and
       ``obs_rst_n`` arcs by up to 2.7 ps, ``coef_strobe`` by 0.55 ps and the
       data buses by 0.31 ps or less. Area 20,174.371 against 20,168.678 um2;
       four pin capacitances moved by under 0.01 fF
   * - ``dpd_observer_func.sdc``
     - The same budgets; ``core_clk``'s budgets name another register near the
       mean arrival (``u_estimation_engine.u_correlator.magnitude_real[18]``)
   * - ``dpd_observer_shift.sdc``
     - The same budgets against another reference register; ``scan_en``'s
       value on 9,270 pins, the twelve new scan flops' included
   * - Scan chains (``build/eco/scan_chains.txt``)
     - Chains 2 and 3 carry 604 and 605 flops, and chain 4 carries 602 (its
       lockup latches now at positions 189, 304, 366, 400 and 483), so a load
       takes 605 shift cycles. Tester patterns written for release 1.0 must be
       generated again from this list
   * - ``dpd_observer_report.txt``
     - Clock and power figures below

Timing of the hand-off SDCs on the version 2 netlist and parasitics, each equal
to sign-off's to 0.000 ps (``build/eco/handoff/readback.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Release 1.0 setup, hold
   * - ``func``, SS
     - 0.613 ps
     - 30.183 ps
     - 0.535 ps, 34.884 ps
   * - ``func``, FF
     - 244.052 ps
     - 4.791 ps
     - 244.280 ps, 5.508 ps
   * - ``shift``, SS
     - 4,618.731 ps
     - 30.183 ps
     - 4,618.992 ps, 34.884 ps
   * - ``shift``, FF
     - 4,768.957 ps
     - 3.219 ps
     - 4,769.185 ps, 5.508 ps

Hold at FF is met with less margin than in release 1.0: the two solver leaves
and the control leaf that carry the new flops were rerouted and arrive later,
and paths captured on or beside them lost up to 2.3 ps. The hold figures
include the 10 ps hold uncertainty.

Clock tree and power of release 1.1, from the hand-off report:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Release 1.0, SS and FF
   * - Largest insertion, flops and banks
     - 307.8 ps, 302.7 ps
     - 210.7 ps, 206.7 ps
     - 306.0 and 301.7 ps, 210.0 and 206.0 ps
   * - ``core_clk`` mean insertion
     - 288.5 ps
     - 192.4 ps
     - 288.2 ps, 192.1 ps
   * - ``obs_clk`` mean insertion
     - 299.4 ps
     - 189.7 ps
     - 299.0 ps, 189.4 ps
   * - Skew over every ``core_clk`` sink
     - 45.2 ps
     - 32.6 ps
     - 43.3 ps, 31.8 ps
   * - Skew within the solver region
     - 39.0 ps
     - 30.4 ps
     - 27.3 ps, 18.9 ps
   * - Spread of the four gates
     - 0.7 ps
     - 0.8 ps
     - 0.7 ps, 0.8 ps

.. list-table::
   :header-rows: 1

   * - Corner
     - Idle
     - Full load
     - Ratio
     - Release 1.0
   * - TT
     - 2.878 mW
     - 33.636 mW
     - 8.5561%
     - 8.5392%
   * - SS
     - 4.320 mW
     - 29.096 mW
     - 14.8478%
     - 14.8401%

The ratio's limit is 15% at each corner. ``ring_clk``'s insertion is unchanged.

Hand-off set
------------

``make handoff BUILD=<build folder>`` builds the set
into ``BUILD/handoff`` from ``6_final.odb``, ``6_final.gds``, ``6_final.spef``
and ``6_final.v``. It runs no layout stage, and each of its steps runs again
only when the content of its inputs changes. It stops when a view cannot be
read back or a check fails, and when the power report
(``BUILD/power/power_ratio.txt``, written by ``make power-ratio``) is missing.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``dpd_observer.gds``
     - Layout streamed from the DEF with the kit's cell layouts. The banks' cell
       ``fakeram7_256x32`` is empty, because the kit has no layout for it.
   * - ``dpd_observer.lef``
     - Abstract with the L outline, the signal pins, the M7 supply straps as
       power pins and M1 to M7 blocked over the L (Abstract and notch below)
   * - ``dpd_observer_ss.lib``, ``dpd_observer_ff.lib``
     - Timing models of the ``func`` mode at SS and FF (Timing models below)
   * - ``dpd_observer.v``
     - Netlist without filler and tap cells
   * - ``dpd_observer.spef``
     - Parasitics extracted by OpenRCX with the kit's rules
   * - ``dpd_observer_func.sdc``, ``dpd_observer_shift.sdc``
     - Constraints of each mode, self-contained, with every port budget written
       against a named register clock pin of the routed tree
   * - ``dpd_observer_report.txt``
     - Clock tree at SS and FF and the idle-to-full power ratio, each section
       with its run and commit
   * - ``readback.txt``
     - What each view's reader took in and what it left out

Every view is read back once by the tool that would use it: OpenROAD reads the
abstract, the timing models (in a wrapper that instantiates the block), the
netlist and the parasitics, fresh ``sta`` sessions read each SDC with the
netlist, parasitics and the kit's Liberty alone, and KLayout reads the GDS.
In run 12 every view was read. OpenROAD left out the abstract's OVERLAP
outline (Abstract and notch), and 1,851 drivers carry no parasitics, all of
them on nets without a load.

Ports
-----

Positions are the pin centres along their edge in run 12's abstract, measured
from the south-west corner of the 205.2 by 205.2 um bounding box. Budgets are
external delays (input delay, output delay) counted from the mean clock
arrival at the block's registers, which the hand-off SDC names as one register
clock pin near that mean. A top level that times the block through its timing
model sees the same budget at the block's clock pin plus the mean insertion
delay given under Clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 6 13 13 24 22

   * - Ports
     - Dir
     - Edge, layer
     - Position (um)
     - ``func`` budget (max, min)
     - ``shift`` budget (max, min)
   * - ``core_clk``
     - in
     - south, M5
     - 102.6
     - clock, 941 ps
     - 4 ns, 0 against ``scan_clk``
   * - ``scan_clk``
     - in
     - south, M5
     - 104.7
     - 100 ps, 0 against ``core_clk`` (reaches only the clock muxes)
     - clock, 10 ns
   * - ``core_rst_n``
     - in
     - south, M5
     - 100.6
     - asynchronous (Resets)
     - asynchronous (Resets)
   * - ``obs_clk``
     - in
     - south, M5
     - 112.9
     - clock, 941 ps
     - 4 ns, 0 against ``scan_clk``
   * - ``obs_rst_n``
     - in
     - south, M5
     - 114.9
     - asynchronous (Resets)
     - asynchronous (Resets)
   * - ``fb_valid``, ``fb_data[127:0]``
     - in
     - south, M5
     - 116.9 to 129.2
     - 470 ps, 0 against ``obs_clk``
     - 4 ns, 0 against ``scan_clk``
   * - ``ref_valid``, ``ref_trigger``, ``ref_data[127:0]``
     - in
     - west, M4
     - 133.9 to 146.3
     - 380 ps, 0 against ``core_clk``
     - 4 ns, 0 against ``scan_clk``
   * - ``coef_strobe``, ``coef_data[191:0]``
     - out
     - west, M4
     - 93.6 to 112.0
     - 420 ps, 0 against ``core_clk``
     - 4 ns, 0 against ``scan_clk``
   * - ``ring_clk``
     - in
     - north, M5
     - 6.1
     - clock, 10 ns
     - 4 ns, 0 against ``scan_clk``
   * - ``ring_rst_n``
     - in
     - north, M5
     - 8.1
     - asynchronous (Resets)
     - asynchronous (Resets)
   * - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_node_id[3:0]``
     - in
     - north, M5
     - 59.5 to 61.4
     - 4.5 ns, 0 against ``ring_clk``
     - 4 ns, 0 against ``scan_clk``
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - north, M5
     - 59.9 to 61.5
     - 4.5 ns, 0 against ``ring_clk``
     - 4 ns, 0 against ``scan_clk``
   * - ``scan_mode``, ``scan_en``
     - in
     - north, M5
     - 102.5, 101.8
     - held at 0
     - held at 1
   * - ``scan_in[15:0]``
     - in
     - north, M5
     - 117.6 to 119.1
     - 100 ps, 0 against ``core_clk`` (static in this mode)
     - 4 ns, 0 against ``scan_clk``
   * - ``scan_out[15:0]``
     - out
     - north, M5
     - 101.9 to 103.4
     - 100 ps, 0 against ``core_clk`` (unused in this mode)
     - 4 ns, 0 against ``scan_clk``

Both modes take 30 ps of setup and 10 ps of hold uncertainty on every clock.
The top level's jitter and its own skew to the block's clock pins must fit
within them. Every input is budgeted for a BUFx4 driver and every output for a
5 fF load.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 28 26 24

   * - Clock
     - Period
     - Source
     - What the block assumes
     - Mean insertion, SS and FF (run 12)
   * - ``core_clk``
     - 941 ps
     - Sample-clock PLL
     - The actuator balances its own tree to this block's insertion delay
     - 288.2 ps, 192.1 ps
   * - ``obs_clk``
     - 941 ps
     - Forwarded by the observation ADC interface with the feedback
     - Same reference as ``core_clk``, so the same frequency at an unknown
       phase. It is timed as asynchronous, with one period of maximum delay on
       every crossing path and no hold check between the clocks.
     - 299.0 ps, 189.4 ps
   * - ``ring_clk``
     - 10 ns
     - Register ring
     - Asynchronous to both other clocks
     - 164.3 ps, 104.0 ps
   * - ``scan_clk``
     - 10 ns
     - Tester
     - Used only while ``scan_mode`` is 1, when it reaches every register
     - not reported

The feedback crossing is a phase-compensation FIFO that needs equal
frequencies. An ``obs_clk`` from another reference overruns or starves it and
makes the block abort every capture. ``obs_rst_n`` must be released only once
``obs_clk`` is stable.

Resets
------

Each reset is active low, asserted asynchronously at its pin and released
inside the block through reset synchronisers, so the top level need not time
its release. In the ``func`` constraints the path from each reset pin to its
synchronisers is bounded by one ``core_clk`` period (941 ps), and in ``shift``
by one ``scan_clk`` period. The minimum lengths cover every clock, pipeline and
handshake that the reset must clear (interface, Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Domain
   * - ``core_rst_n``
     - 40 ns
     - ``core_clk``, with its own synchronisers in the ``obs_clk`` and ``ring_clk`` domains
   * - ``obs_rst_n``
     - 4 ns
     - ``obs_clk``, with a synchroniser in ``core_clk``
   * - ``ring_rst_n``
     - 40 ns
     - ``ring_clk``

A reset takes effect at the third edge of each clock after its pin falls, and
the first access after its release is taken at the fifth edge. The ring may
keep running while one observer is held in core reset, and frames for that node
then leave with status ``0x04``.

Ring node address
-----------------

``ring_node_id[3:0]`` is a strap, so the four copies share one layout. The top
level ties it to a distinct value for each copy on the same ring (for example
0 to 3) with tie cells beside the north edge. It is compared with byte 0 of
every frame and must not change during operation. It is timed with the ring
inputs (4.5 ns against ``ring_clk``) and in ``shift`` with the tester inputs, so
a tie meets both.

Feedback delay after a crossing restart
---------------------------------------

The crossing's latency is fixed from its start until the next restart, but it
can differ by one beat (four samples) from one start to the next, and the start
distance reads 3 every time. After every restart software must find ``DELAY``
again from a capture before it trusts the coefficients. A restart follows an
obs reset or a fill outside the accepted range, and both set
``STATUS.FIFO_ERROR``. A core reset also restarts the crossing, returns
``STATUS`` to 0 and resets ``DELAY`` as well (specification, Feedback
crossing). A single missing
or extra ``obs_clk`` pulse, or a slow drift of ``obs_clk`` across a ``core_clk``
edge, also shifts the feedback by one beat without any status, so software
should check a ``DELAY`` found long ago from time to time.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session that
loads only its own corner, on the routed database with its parasitics, from
a copy of ``constraints/func.sdc`` without ``set_driving_cell``. Two hazards are
avoided that way: with several corners loaded the fast model takes the slow
clock-to-output delay, and a driving cell on the clock port is counted into
every arc. Clocks are propagated, so each arc counts from the block's clock pin
through the built tree to the port register, as the port budgets do.

The models hold nominal delays: ``write_timing_model`` removes the derates
before it measures. They also keep only the latest path of each
clock-to-output arc, which the top level then uses for hold as well. The table
compares a few arcs of run 12's models, read in OpenROAD through a wrapper,
with the routed netlist and its parasitics timed in OpenROAD on the same
paths, without and with the sign-off derates (5% on cells and nets, 10% on the
banks). Inputs are launched and outputs are taken at the clock pin itself.

.. list-table::
   :header-rows: 1
   :widths: 8 18 26 12 12 14

   * - Corner
     - Port
     - Arc (ps)
     - Model
     - Routed
     - Routed with derates
   * - SS
     - ``ref_data[0]``
     - setup, hold against ``core_clk``
     - -38.1, 96.9
     - -38.1, 96.9
     - -16.5, 117.7
   * - SS
     - ``fb_data[0]``
     - setup, hold against ``obs_clk``
     - 60.9, 27.3
     - 60.9, 27.3
     - 86.8, 50.7
   * - SS
     - ``ring_in_data[0]``
     - setup, hold against ``ring_clk``
     - 10.5, 29.3
     - 10.5, 29.3
     - 21.3, 40.2
   * - SS
     - ``coef_data[0]``
     - clock to output, latest and earliest
     - 455.2, 451.5
     - 455.5, 426.9
     - 478.3, 405.6
   * - SS
     - ``coef_strobe``
     - clock to output, latest and earliest
     - 534.6, 509.0
     - 535.0, 486.9
     - 561.7, 462.6
   * - FF
     - ``ref_data[0]``
     - setup, hold against ``core_clk``
     - -78.0, 104.1
     - -78.0, 104.1
     - -65.1, 117.3
   * - FF
     - ``coef_data[0]``
     - clock to output, latest and earliest
     - 270.7, 270.1
     - 271.0, 257.5
     - 284.5, 244.6
   * - FF
     - ``coef_strobe``
     - clock to output, latest and earliest
     - 299.2, 298.2
     - 299.6, 286.6
     - 314.6, 272.3

The 18 setup, hold and latest clock-to-output arcs compared at each corner
agree within 0.4 ps with the routed timing without derates
(``BUILD/handoff/readback.txt`` holds all of them). Note that the derates make
the setup and hold arcs 7 to 31 ps worse and the latest clock-to-output delay
10 to 27 ps longer, so the top level must apply its own derates to the models
or keep that margin. The earliest clock-to-output delay lies up to 25 ps (SS)
and 13 ps (FF) below the model's value without derates, and up to 46 ps and
26 ps below it with them, so hold at the receivers of ``coef_`` and
``ring_out_`` must be checked flat, with the netlist and parasitics, or with
that margin. The models are of the
``func`` mode only. Shift-mode timing at the top level uses the netlist,
parasitics and ``dpd_observer_shift.sdc``.

Constraints
-----------

The hand-off SDC of each mode is written by ``write_sdc`` from the session that
reads the project's constraints, with both corners loaded, so each budget names
a register whose clock arrival is near the mean at either corner. It sources no
file and calls no helper. ``make handoff-sdc-check`` reads each SDC in fresh
``sta`` sessions, one a corner, with only the hand-off netlist, parasitics and
the kit's Liberty, and fails when a worst slack differs from that session's by
more than 1 ps. In shift mode the session holds the clock gates' test enables
at 0, as sign-off times that mode, and the SDC carries ``scan_en``'s value on
the 9,258 pins that it reaches through its buffers (1 on every load, 0 on the
11 gates' test enables) instead of on the port, so that no case value
contradicts another.

Run 12's figures, from ``make handoff`` and its sign-off (the timing reports
in ``build/signoff/full/timing``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off SDC
     - Hold, hand-off SDC
     - Setup, sign-off
     - Hold, sign-off
   * - ``func``, SS
     - 0.535 ps
     - 34.884 ps
     - 0.535 ps
     - 34.884 ps
   * - ``func``, FF
     - 244.280 ps
     - 5.508 ps
     - 244.280 ps
     - 5.508 ps
   * - ``shift``, SS
     - 4,618.992 ps
     - 34.884 ps
     - 4,618.992 ps
     - 34.884 ps
   * - ``shift``, FF
     - 4,769.185 ps
     - 5.508 ps
     - 4,769.185 ps
     - 5.508 ps

Both modes' hand-off SDCs give sign-off's worst setup and hold at SS and FF to
0.000 ps. Run 9's shift-mode SDC had read 70.8 ps (SS) and 47.5 ps (FF) more
setup and 5.15 ps and 0.56 ps more hold than sign-off. Its session held
``scan_en`` at 1 on every clock gate's test enable, and OpenSTA passes no
rising clock edge through an ICG cell whose test enable is held at 1, so the
registers behind the gates had no clock in that session and their paths,
among them sign-off's worst shift-mode setup path from the lockup latch
``scan_lockup_5_141``, were not timed. Sign-off times them. Since run 10 the
session holds the test enables at 0, and the fresh sessions then warned of
the conflict with ``scan_en``'s 1 (run 11's check failed on that warning),
which the pin-level case values above remove.

Abstract and notch
------------------

The notch is the north-east corner of the bounding box, 82.08 um wide by 71.28
um high, from (123.12, 133.92) to (205.2, 205.2) um. It holds the DAC
serializer of the level above and is free in the block on every layer. The
abstract describes the L as two rectangles on the OVERLAP layer, has no
obstruction and no pin in the notch, and blocks M1 to M7 over the L except for
an opening of one spacing around each pin on the pin's own layer. M8 and M9
are free over the whole block.

The kit's technology LEF has its OVERLAP layer commented out. OpenROAD then
warns (ODB-0176), drops the OVERLAP rectangles and takes the bounding box as
the outline, so its overlap checks report a block placed in the notch. It also
drops every obstruction that follows an undefined layer, so OVERLAP is written
last and the metal obstructions survive.
The notch's block must then be placed and fixed by hand. A tool whose
technology defines OVERLAP reads the L.

Supply
------

The supply pins are ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``), each 19
M7 straps of 0.544 um at a pitch of 10.8 um. ``VSS`` straps start at x = 2.268 um
and ``VDD`` straps at x = 3.356 um. The twelve straps of each rail west of the
notch run from y = 0.531 to 204.669 um, and the seven under the notch end at
y = 133.848 um. The top level feeds every strap from M8 through V7.

The static IR drop of the block alone, with ideal supplies on all 19 straps of
each rail at 0.7 V, was 0.60% on ``VDD`` (4.21 mV) and 0.53% on ``VSS`` (3.68
mV) in run 12's sign-off (``build/signoff/full``). It takes the sign-off power
of the workload at TT, 114 mW in all, of which the 18 banks draw 80.8 mW (their
typical Liberty power with 1.5 mW added to each). The drops of block and top
level add, and the specification's limit is 2% per rail, so the block uses 30%
of it on ``VDD`` and 26% on ``VSS``. The top level's drop from its supply to the
block's M7 straps may take the rest: 1.40% (9.8 mV) on ``VDD`` and 1.47% (10.3
mV) on ``VSS``. A top grid that leaves straps unfed
raises the block's share.

Clock tree
----------

From run 12's routed database with its extracted parasitics
(``scripts/clock_report.tcl`` in ``build/flow/handoff_work``, late arrivals
of the rising edge with the sign-off derates, times in ps).

.. list-table::
   :header-rows: 1

   * - Region
     - Gate insertion SS, FF
     - Flops, mean insertion SS, FF
     - Banks, mean insertion SS, FF
     - Skew within region SS, FF
   * - capture
     - 97.6, 65.4
     - 312, 282.2, 193.5
     - 16, 290.3, 194.0
     - 29.6, 30.0
   * - engine
     - 97.2, 65.0
     - 4,346, 293.2, 195.3
     - none
     - 25.7, 20.5
   * - solver
     - 97.9, 65.8
     - 2,459, 281.0, 186.6
     - none
     - 27.3, 18.9
   * - log
     - 97.2, 65.0
     - 62, 283.8, 190.2
     - 2, 277.7, 178.9
     - 16.5, 16.4
   * - control
     - ungated
     - 639, 284.9, 191.0
     - none
     - 42.5, 24.3

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Largest insertion, flops and banks
     - 306.0 ps
     - 210.0 ps
     - 350 ps
   * - Skew over every ``core_clk`` sink
     - 43.3 ps
     - 31.8 ps
     - 80 ps
   * - Largest skew between two regions
     - 43.3 ps (engine latest to control earliest)
     - 31.8 ps (capture latest to solver and to log earliest)
     -
   * - Spread of the four gates
     - 0.7 ps
     - 0.8 ps
     - 25 ps

The skew between every pair of regions is in ``dpd_observer_report.txt``.

Power
-----

Idle-to-full standard-cell power from the testbench's idle (no capture armed,
every gate closed) and sustained windows on run 12's routed netlist with its
parasitics (``build/flow/power/power_ratio.txt``, written by
``scripts/power_ratio.sh`` on run 12's routed files and collected into the
hand-off report). The power report records no commit, so the hand-off report
gives the commit at which it was collected.

.. list-table::
   :header-rows: 1

   * - Corner
     - Idle
     - Full load
     - Ratio
   * - TT
     - 2.87 mW
     - 33.60 mW
     - 8.54%
   * - SS
     - 4.31 mW
     - 29.07 mW
     - 14.84%

The specification sets the 15% limit at SS and at the typical corner, and run 12
meets it at both. At SS leakage is 2.24 mW of the idle power, 1.73 mW of it in
SLVT cells.

.. list-table::
   :header-rows: 1

   * - Idle power by group
     - TT
     - SS
   * - ``control`` clock tree
     - 0.375 mW
     - 0.473 mW
   * - ``obs_clk`` tree
     - 0.224 mW
     - 0.243 mW
   * - Port registers
     - 0.080 mW
     - 0.075 mW
   * - Feedback crossing
     - 0.148 mW
     - 0.152 mW
   * - Gated region trees (capture, engine, solver, log)
     - 0.042 mW
     - 0.282 mW
   * - ``core_clk`` trunk and ``ring_clk`` tree
     - 0.065 mW
     - 0.060 mW
   * - Leakage of every cell
     - 0.323 mW
     - 2.236 mW
   * - Every standard cell
     - 2.869 mW
     - 4.314 mW

The ``control`` tree includes the control group's local gates and their
subtrees, and the ``obs_clk`` tree includes the storage gate and the feedback
port gate with theirs. The groups overlap, since leakage is also part of each
other group.

Scan chains
-----------

The chains are stitched by placement, each within one functional clock domain,
and every chain shifts on ``scan_clk`` while ``scan_mode`` and ``scan_en`` are
1. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. A load takes 600 shift
cycles, the length of the longest chain. Lockup latches sit between segments
of different gated regions and add no shift cycle. Run 12's chains
(``build/flow/scan_chains.txt`` and the scan stage's log) passed the scan
shift simulation through every chain on the routed netlist (16 of 16 chains,
9,247 flops).

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops
     - Lockup latches (chain, position)
   * - 0 to 12
     - ``core_clk``
     - 599 (chains 0, 2, 5, 7, 10) or 600, 7,795 in all
     - (0, 129), (4, 189), (4, 302), (4, 364), (4, 398), (4, 481), (5, 13),
       (5, 325), (12, 472)
   * - 13, 14
     - ``obs_clk``
     - 586, 587
     - (13, 12), (13, 142)
   * - 15
     - ``ring_clk``
     - 279
     - none

Synchroniser and reset-synchroniser stages are outside the chains. No hand-off
SDC times the capture cycle (``scan_mode`` 1 with ``scan_en`` 0), so the tester
captures at the 100 MHz shift clock.

Estimates
---------

The kit's banks have only a typical Liberty view, which the constraints derate
by 10% at every corner. Figures that rest on it are estimates: the timing of
every path into or out of a bank (met in run 12 at every corner, by margins
that rest on this view), the banks' clock insertion and its gap to the flops
(through the banks' clock pin capacitance), and the banks' own power, which the
standard-cell ratio leaves out. The IR drop and the total power in Supply take
the banks' typical Liberty power with an assumed 1.5 mW added to each bank.
The port arcs of the timing models pass through no bank, since every port is
registered in standard cells.
