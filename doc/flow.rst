Flow
====

The block is built by its own Yosys and OpenROAD scripts, one script per stage,
each of which reads the checkpoint of the stage before it and writes its own.
``make`` drives the stages. The kit is ASAP7, read from the platform directory
under ``$FLOW_HOME`` (``/opt/orfs/flow`` unless set).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Stage
     - Script
     - Reads
     - Writes
   * - synthesis
     - ``flow/synth.tcl`` (Yosys)
     - ``rtl/*.sv``
     - ``1_synth.v``, ``synth_stats.txt``, ``synth_check.txt``
   * - floorplan
     - ``flow/floorplan.tcl``
     - ``1_synth.v``
     - ``2_1_floorplan.odb``, ``floorplan_size.txt``
   * - power grid
     - ``flow/pdn.tcl``
     - ``2_1_floorplan.odb``
     - ``2_2_pdn.odb``
   * - global placement
     - ``flow/global_place.tcl``
     - ``2_2_pdn.odb``, ``constraints/func.sdc``
     - ``3_1_global.odb``
   * - scan
     - ``flow/scan.tcl``
     - ``3_1_global.odb``
     - ``3_2_scan.odb``, ``scan_chains.txt``
   * - placement
     - ``flow/place.tcl``
     - ``3_2_scan.odb``, ``constraints/func.sdc``
     - ``3_place.odb``, ``3_place_timing.txt``, ``3_place.png``
   * - clock tree
     - ``flow/cts.tcl``
     - ``3_place.odb``, ``constraints/func.sdc``
     - ``4_1_tree.odb``, ``4_cts.odb``, ``4_cts_structure.txt``, ``4_cts_timing.txt``, ``4_cts.png``
   * - setup after the tree
     - ``flow/tree_setup.tcl``
     - ``4_cts.odb``, ``constraints/func.sdc``
     - ``4_cts_setup.odb``, ``4_cts_setup.txt``
   * - shift-mode hold
     - ``flow/shift_hold.tcl``
     - ``4_cts_setup.odb``, ``constraints/shift.sdc``
     - ``4_2_shift_hold.odb``, ``4_2_shift_hold.txt``
   * - global route
     - ``flow/global_route.tcl``
     - ``4_2_shift_hold.odb``, ``constraints/func.sdc``
     - ``5_1_global_route.odb``, ``5_1_global_route_timing.txt``, congestion reports
   * - detailed route
     - ``flow/detail_route.tcl``
     - ``5_1_global_route.odb``
     - ``5_2_route.odb``, ``5_2_route_drc.rpt``
   * - timing ECO
     - ``flow/eco.tcl``, ``flow/eco_apply.tcl``
     - ``5_2_route.odb``, ``constraints/func.sdc``
     - ``5_3_eco.odb``, ``5_3_eco.txt``, ``5_3_eco_swaps.txt``
   * - leakage recovery
     - ``flow/recover.tcl``, ``flow/recover_apply.tcl``
     - ``5_3_eco.odb``, ``constraints/func.sdc``
     - ``5_4_recover.odb``, ``5_4_recover.spef``, ``5_4_recover.txt``, ``5_4_recover_swaps.txt``
   * - hold ECO
     - ``flow/hold_eco.tcl``, ``flow/hold_eco_apply.tcl``
     - ``5_4_recover.odb``, ``5_4_recover.spef``, ``constraints/*.sdc``
     - ``5_5_hold_eco.odb``, ``5_5_hold_eco_MODE.txt``, ``5_5_hold_eco_choose_MODE.txt``, ``5_5_hold_eco_check_MODE_CORNER.txt``
   * - finish
     - ``flow/final.tcl``
     - ``5_5_hold_eco.odb``, ``constraints/func.sdc``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``, ``6_final_timing.txt``, ``6_final.png``
   * - timing by mode and corner
     - ``flow/corner_timing.tcl``
     - ``6_final.odb``, ``6_final.spef``, ``constraints/*.sdc``
     - ``6_timing_MODE_CORNER.txt`` for ``func`` and ``shift`` at ``slow`` and ``fast``
   * - GDS
     - ``flow/gds.sh`` (KLayout)
     - ``6_final.def``
     - ``6_final.gds``
   * - views
     - ``flow/views.tcl``, ``flow/sdc_view.tcl``
     - ``6_final.odb``, ``6_final.spef``, ``constraints/*.sdc``
     - ``views/``: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC of both modes

Every file is written to the build folder (``BUILD``), and each stage's log to
``BUILD/logs``. Every OpenROAD stage runs with eight threads, fixed in the
Makefile, because the placer and the repairs give the same result again only
at the same thread count. ``flow/common.tcl`` holds what every OpenROAD stage shares: the
Liberty views, the cells that are never used, the routing layers and the
thread count. Stages up to placement load the slow corner only. From the clock
tree on, a stage sets ``corners`` to ``slow fast`` before it sources the file,
so that hold is repaired at the fast corner while setup is judged at the slow
one.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - ``synth``
     - Synthesis
   * - ``floorplan``
     - Floorplan and power grid, after ``synth``
   * - ``global``
     - Wirelength-driven global placement, after ``floorplan``
   * - ``scan``
     - Scan chains stitched and the placement legalised, after ``global``
   * - ``place``
     - Timing-driven placement with repair, after ``scan``
   * - ``cts``, ``global-route``, ``route``, ``eco``, ``recover``, ``hold-eco``, ``final``, ``gds``
     - Each stage after the one before it
   * - ``views``
     - The hand-off views in ``BUILD/views``, after ``gds``
   * - ``check-floorplan``
     - ``scripts/check_floorplan.tcl`` on ``CHECK_ODB`` (the stitched global placement unless set)
   * - ``check-floorplan-fails``
     - The same check on a deliberately broken copy (``tests/cases/floorplan_broken.tcl``), which must fail
   * - ``early``
     - ``signoff run`` with ``--early`` on ``CHECK_ODB``, written to ``BUILD/early``
   * - ``ci-flow``
     - The two checks and ``early``, as CI runs them. It stops at the scan stage and runs no timing repair.
   * - ``clean-flow``
     - Removes the build folder
   * - ``power-ratio``
     - Idle-to-full standard-cell power ratio on ``NETLIST`` (``scripts/power_ratio.sh``)
   * - ``power-ratio-fails``
     - The same check with the limit set to ``POWER_FAILING_LIMIT_PCT``, which must fail
   * - ``hold-eco-check-fails``
     - The hold ECO's check on a swap list that also slows the worst ``func`` setup path at SS, which must fail
   * - ``v2``
     - Version 2: release 1.0's ``views`` in ``BUILD``, then the saturation ECO's stages in ``ECO_BUILD`` (``build/eco``)
   * - ``v2-source``, ``v2-bench``
     - The patched copy, and the version 2 configuration's ``lock``, ``design`` and ``bench`` on it
   * - ``v2-subset``, ``v2-signoff``
     - After ``v2``: the first part of version 2's sign-off, or all of it (``ECO_SIGNOFF_ARGS`` adds ``--record`` or ``--release``) followed by ``v2-own-checks``
   * - ``v2-own-checks``
     - Every own check on the ECO's database, the ones that read sources in ``ECO_BUILD/tree``, and the patch check's failing twin ``v2-patch-fails``
   * - ``v2-handoff``
     - The hand-off set of version 2 in ``ECO_BUILD/handoff``, its abstract checked against release 1.0's outline file and its report given the ECO's power report
   * - ``handoff-report-fails``
     - The hand-off report's power check on a power report of another build's database, which must fail

A stage runs again only when the content of its inputs or its settings
change. The SHA-256 digest of the inputs is kept beside the outputs
(``BUILD/STAGE.sha256``), so a touched but unchanged file rebuilds nothing,
and a stage whose output is unchanged stops the rebuild there.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Variable
     - Default
     - Meaning
   * - ``BUILD``
     - ``build/flow``
     - Build folder
   * - ``THREADS``
     - 8
     - OpenROAD threads (``set_thread_count``)
   * - ``MULTIPLIER_COUNT``
     - 2
     - Top parameter of the same name, given to synthesis
   * - ``MAPPING_TARGET``
     - 580
     - ABC's delay target in ps
   * - ``SYNTH_PARTITIONS``
     - 1
     - 1 maps each unit in an ABC run of its own, 0 maps the block flat
   * - ``RTL_FILES``
     - ``rtl/*.sv``
     - Sources read by synthesis
   * - ``SIGNOFF_CONFIG``
     - ``signoff/dpd_observer.toml``
     - Configuration for ``early``
   * - ``CHECK_ODB``
     - ``BUILD/3_2_scan.odb``
     - Database read by ``check-floorplan``, ``check-floorplan-fails`` and ``early``
   * - ``NETLIST``
     - ``BUILD/6_final.v``
     - Netlist simulated and analysed by ``power-ratio``
   * - ``SPEF``
     - ``BUILD/6_final.spef``
     - Parasitics for ``power-ratio``, used when the file exists
   * - ``POWER_ODB``
     - ``BUILD/6_final.odb``
     - Database that ``NETLIST`` was written from, read by ``power-ratio`` when there is no SPEF file
   * - ``POWER_LIMIT_PCT``
     - 15
     - Largest idle-to-full ratio that ``power-ratio`` passes
   * - ``POWER_FAILING_LIMIT_PCT``
     - 1
     - Limit that ``power-ratio-fails`` sets below the measured ratio

For example, ``make ci-flow BUILD=build/flow THREADS=8`` runs the flow as CI
does, ``make check-floorplan-fails`` shows the check reporting FAIL lines
on the broken copy, and ``make place check-floorplan CHECK_ODB=build/flow/3_place.odb``
places the design and checks the result.

Settings by stage
-----------------

Synthesis
~~~~~~~~~

The SystemVerilog is read by ``read_slang``. Register cells are
renamed after the wires that they drive before mapping, so that the netlist
keeps the RTL register names. No adder map is used. ABC maps for a delay
target of ``MAPPING_TARGET`` (580 ps unless set) against LVT, RVT and SLVT
cells at the slow corner, and the flops map to the LVT library. The target
lies below the 941 ps period because ABC stretches every stage to its target,
and placement then adds 150 to 230 ps of wire to the paths.

Each unit of the internal-structure table of the specification is mapped in
an ABC run of its own (``SYNTH_PARTITIONS=1``, the default), and the netlist
is flattened after mapping. Where the target is out of reach, ABC relaxes
every path of its run to the delay of the slowest one. Mapped flat, the whole
block was therefore relaxed to the CORDIC's 745 ps (ABC's estimate, run 6),
and every unit missed timing after placement by about the same amount. With a
run per unit, only the unit that misses the target is relaxed. The small
arithmetic modules (``partial_products``, ``carry_save_tree``,
``prefix_adder``) and the wrappers are flattened into their units before
mapping, so that constant operands still fold. ``prefix_adder`` keeps its
carry levels as nets, so that ABC keeps its logarithmic depth; without them
ABC rebuilt the CORDIC's adders as carry chains of 13 to 15 cells. DFFHQx4 is never used, because it has no scan
twin, and neither are the kit's ``*xp*``, scan and clock-gate cells. The
statistics in ``synth_stats.txt`` give the cell count and area.

Floorplan
~~~~~~~~~

Every plain flop (DFFHQN) is replaced by the scan flop of the same drive and
flavour (SDFH), with SE on ``scan_en`` and SI on one tie cell until the chains
are stitched. The asynchronous-reset flops of the synchroniser wrappers keep their
cells and stay out of scan. The outline, the notch, the pins and the macros
follow the floorplan page, whose sizes the script computes from the measured
cell area. Taps are placed 25 um apart.

Power grid
~~~~~~~~~~

M1 and M2 follow the rails, M5 and M6 form a 5.4 um mesh, and M7 straps of
0.544 um on a 10.8 um pitch are the supply pins. A macro grid adds M5 straps
over every bank, connected to its M4 supply stripes. The M6 to M7 vias use a
cut pitch of 0.078 um so that their spacing meets the rules.

Global placement
~~~~~~~~~~~~~~~~

The stage first requires a clean ``check_setup``, a connected grid on VDD and
VSS (``check_power_grid``) and a supply net on every supply pin. The clock
muxes and gates and their inputs are marked so that the resizer keeps them as
written. Global placement is driven by wirelength only, at a target density of
0.60 with routability mode off, and makes no repair.

Scan
~~~~

Sixteen chains are stitched by location after global placement. Every chain
holds the scan flops of one clock domain, found by tracing each flop's clock
pin back to its clock mux. The core domain takes most of the chains, and
``obs_clk`` and ``ring_clk`` have chains of their own. The next chain always
goes to the domain whose chains are longest, so the longest chain is as short
as the domains allow. Within a domain the regions of the clock gates follow
each other from west to east, and each region is walked in bands of sixteen
rows, east and west in turn. The sequence is then cut into chains whose lengths
differ by one flop at most. The synchroniser and reset-synchroniser stages are
DFFASRHQN flops, which have no scan twin, and they are never in a chain.

Where a chain passes from one gated region to another (capture, engine, solver,
log, the ungated control group, and the gated and ungated halves of the
feedback crossing), a DLLx1 lockup latch is placed between the two segments.
It is clocked from the region before it and is transparent while that clock is
low, so the data is held for half a cycle and the skew between the regions
cannot cause a hold race in shift. Lockup latches are named
``scan_lockup_CHAIN_POSITION``. The chain starts at ``scan_in[i]`` and ends at
``scan_out[i]``, whose tie from synthesis is replaced by the chain's last flop
through the existing port buffer. The unloaded tie cells are then removed, the
placement is legalised, and ``check_placement`` and ``check_setup`` must pass.

SDFH has only a QN output, so every scan flop inverts the shifted data. A bit
shifted in at ``scan_in[i]`` therefore leaves at ``scan_out[i]`` inverted once
for every scan flop in the chain, and the lockup latches do not invert. The
scan shift simulation reads the chain order from ``scan_chains.txt``, which
has one line for each element:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Meaning
   * - ``chain``
     - Chain number i, between ``scan_in[i]`` and ``scan_out[i]``
   * - ``position``
     - Position from ``scan_in[i]``, from 0
   * - ``instance``
     - Instance name as in the netlist
   * - ``cell``
     - SDFH scan flop (inverting) or DLLx1 lockup latch (not inverting)

At ``MULTIPLIER_COUNT`` = 2 the 8,749 scan flops form thirteen core chains of
561 or 562 flops, two ``obs_clk`` chains of 584 and 585, and one ``ring_clk``
chain of 275, with five lockup latches. The ``ring_clk`` domain has fewer flops
than one even share (547), so its chain is shorter than the rest.

Placement
~~~~~~~~~

The stage reads the stitched checkpoint and places it again, timing driven, at
the same density. The resizer's trial buffering is dropped after each net
reweighting (``-keep_resize_below_overflow 0``), because keeping it added about
34,000 buffers at the first synthesis and did not finish in half an hour. The
chains keep the order of the wirelength placement. ``repair_design``, tie
fan-out repair and detailed placement follow. For them ``scan_en`` is
released from case analysis and every port gets a buffer, so that the scan
enable net gets a buffer tree. The clock gates take ``scan_en`` at SE, and
their dont_touch stopped that buffering (RSZ-3006), so it is lifted for this
repair and set again after it, and a gate that the repair resized gets its
cell back. This first ran in run 7. Then ``repair_timing -setup`` works on the worst 20% of the violating
endpoints with at most four passes, and detailed placement follows again. ``check_placement`` must pass. Timing is reported at the slow
corner with ideal clocks, the SDC's uncertainty and 5% derates, together with
the violating endpoints by module, the utilisation over the L and the share of
each threshold flavour. A global route with ``-allow_congestion`` at the end
prints the usage and overflow of each layer in the log, and lists any
overflowing edge in ``3_place_congestion.rpt``. The route is not kept.

Clock tree
~~~~~~~~~~

The clock structure is built by script before the tree builder runs. The
clock muxes and every integrated clock gate are swapped to SLVT
(ICGx4 for the gates). The ``core_clk`` mux is placed beside the pin at the
middle of the south edge, and three BUFx12f SLVT buffers carry the clock
straight north to the tap point at half the die height, south-west of the
notch corner. The last trunk buffer drives the four regional gates and the
control group's tap buffer, which stand around it within 5 um, so that the
trunk length to every tap is the same. Each gate's enable register is moved
beside its gate. SDFH has only a QN output, so one inverter stands between
the register and the gate's enable, and it is placed between them. The muxes,
trunk buffers, tap buffer and gates are then fixed in place.

The clock port nets, dont_touch since global placement so that the resizer
leaves them as data, are freed before the tree builder runs, whose net repair
may buffer a long port net (in run 7 the ``ring_clk`` mux stood 190 um from
its pin).

The memories' clock pins are disconnected, because the tree builder would
otherwise give the eighteen macros a tree of their own. The tree builder then
makes one subtree below each gate, below the control tap and below the
``obs_clk`` mux, the FIFO storage gate and the ``ring_clk`` mux, and one below
each local gate of the control group and the ``fb_`` port gate, from SLVT
buffers, with sinks clustered in groups of up to 20 within 30 um. Clock wires
are estimated on M5 (``set_wire_rc -clock -layer M5``), where they are routed,
and not at the platform's average. After the tree every memory gets a BUFx4 SLVT clock
buffer of its own beside its clock pin, fed from the input net of the nearest
leaf buffer of its own region, so that it arrives with the flops of that leaf.
Hung directly on the leaf, the long wire to a memory gave the leaf 240 ps of
slew and clocked the memory 100 ps late, and the hold repair then filled its
enable path with delay cells. The choices are written to
``4_cts_structure.txt``. Timing is then propagated and
the SDC is read again, so that port budgets count from the built tree.

The subtrees differ in size, and the capture subtree wraps the notch corner,
so their leaves arrive at different times. The stage therefore balances the
leaves of the five ``core_clk`` taps against the median leaf of the engine
subtree, the largest and deepest one. The tree builder leaves a few sinks on
nets that also drive buffers (in run 6 one capture and one control flop on
second-level nets and three log nets of eight or nine flops, 70 to 90 ps
early); such a net is no leaf, and delaying it would delay the branch below
it. Those sinks are first moved behind a BUFx4 SLVT buffer of their own at
their centroid (``clock_split_N``). The ``fb_`` port gate and the storage gate hang on leaves of the
``obs_clk`` tree, and a leaf that clocks a
gate is never delayed, since that would move the gate's whole subtree. The
other sinks of such a leaf get a buffer of their own in the same way, and the
leaves below each local gate are balanced with those of the five taps. The tree builder's dummy loads
(``clkload*``) drive nothing and count as no branch. In each of up to eight rounds, every
leaf net whose sinks arrive more than 20 ps before that target gets a copy of
its own driver at the driver's place. The control subtree is shallow, and
balancing it leaf by leaf gave it chains of driver copies that run while every
gate is closed (0.81 mW at SS while idle on a tree-stage trial), so before the
balance BUFx4 SLVT buffers in front of its root (``control_clock_delay_N``)
bring its mean leaf to within 10 ps of the target. The control group's local
gates stand beside the tap buffer and are clocked from its output, ahead of
those buffers, and their clock pins are joined after the tree builder has run
so that it does not take them for sinks. The ``obs_clk`` tree (the mux's
output net and the nets of the storage gate and the ``fb_`` port gate) is balanced the same way
against its own median leaf, since the feedback port registers hang on it
and sign-off holds registers on port paths within 5% of the period of their
mean arrival (run 7: 57.0 ps against 47.05 ps, with that tree as built).
After that balance, BUFx4 SLVT buffers at the ``obs_clk`` mux output
(``obs_clock_delay_N``) bring the mean ``obs_clk`` leaf to within 10 ps of
the ``core_clk`` target. In shift mode both trees carry ``scan_clk``, so the
feedback storage launches into the ``core_clk`` read registers, and with the
``obs_clk`` tree about 95 ps shorter every such path was a hold path (run 8
sign-off: -32.1 ps at FF at 135 endpoints). The functional mode does not see
the extra latency, because its crossing paths are bounded with
``-ignore_clock_latency`` and the feedback port budgets count from the tree's
own mean arrival. On run 8's placement five buffers took the mean from
204.6 ps to 302.9 ps against a target of 306.2 ps.

``scan_mode`` reached the three clock muxes and their select inverters as one
unbuffered net across the die, which the repair left alone because the
wrappers are dont_touch (run 8 sign-off: 8 pins at 0.337 ns against 0.32 ns).
Before the tree each mux gets its select inverter beside it and a BUFx2
buffer of its own (``u_*_clock_mux_select_buffer``) that drives both select
pins, and the repair is free to buffer the net up to the three buffers.

``scan_clk`` then gets a BUFx4 SLVT buffer at its pin
(``scan_clk_port_buffer``): it runs from the pin straight to the three clock
muxes, the tree builder starts below them, and sign-off wants a buffer at
every port that switches. Each ``scan_in`` port buffer drives an HB4xp67
RVT delay cell (``scan_input_delay_N``, about 70 ps at SS and 35 ps at FF):
a scan input reaches its first flop in a few picoseconds while the flop's
clock arrives late in the tree, and run 8 missed hold at ``scan_in[6]`` by
22.6 ps at SS in shift mode and 2.4 ps in the functional mode.
``repair_design`` and a hold repair at
both corners with 15 ps of margin follow. The hold repair may not make a
setup path worse. The HB delay cells, which the platform bars, are allowed for hold.

A second session (``flow/tree_setup.tcl``, checkpoint ``4_cts_setup.odb``)
repairs setup on the built tree at the slow corner alone, with a 20 ps
margin (``TREE_SETUP_MARGIN``). The placement stage repairs setup on ideal
clocks, and the tree's skew took run 8 from +2.4 ps to -36.6 ps with no repair
until the ECO. On run 8's placement the stage took -36.6 ps to +19.9 ps with
446 resized cells and 18 buffers in about three minutes.

A third session (``flow/shift_hold.tcl``, checkpoint ``4_2_shift_hold.odb``)
repairs hold in shift mode with the shift mode's own constraints, at the fast
corner alone as sign-off times it, with 15 ps of margin. In shift mode every
clock mux passes ``scan_clk``, so a path between two functional clocks, which
the functional mode times only as a crossing with no hold check, becomes a
hold path inside one clock. ``scan_en`` holds every clock gate's test enable
at 1, and OpenSTA then passes no clock edge through the gate, so the gated
registers were untimed in this stage until run 8. The stage therefore sets
the test enables to 0 by case analysis, with the functional enables left
free, before it reads the constraints, whose port budgets take their reference
register from the clock arrivals at reading. With both corners loaded the mux
clocks' latencies mix and run 8 read -67.4 ps where sign-off read -32.1 ps; the
one-corner report of this stage's setting (``flow/corner_timing.tcl``) read
-32.1 ps at FF at 135 endpoints and -22.6 ps at SS at 3 endpoints on run 8's
routed design, exactly sign-off's figures. Run 8 tried a 50 ps margin: the
stage buffered 1,422 endpoints with 1,602 delay cells, the functional
reference input paths among them, whose setup the shift mode does not see, and
functional setup fell to -320.2 ps at global route, so the margin stays at
15 ps. On run 8's placement with the flow above the stage took -80.7 ps at
54 endpoints to +15.0 ps with 129 delay cells, most of them on scan hops.

Routing
~~~~~~~

Global routing uses M2 to M7 for signals and M4 to M7 for clocks with a 25%
adjustment on every layer. Electrical repair (20% slew and capacitance
margin), a setup repair at both corners (two passes of at most 400
iterations), hold repair at both corners (10 ps margin), delay cells at the
memory write-data pins and a second electrical repair for the hold buffers'
nets follow on global-route parasitics, each followed by an incremental route
of the nets that moved. Every write-data pin whose hold slack is under 30 ps
gets an HB1xp67 RVT delay cell in front of it, where 150 ps of setup slack
leave room: these pins held +10 ps at this stage in run 8 and missed by up to
3.0 ps at FF once routed and extracted. On run 8's placement the stage took
setup from -71.4 ps (run 8 as routed) to -0.5 ps at one endpoint, with 250
resized cells and 19 buffers, hold at +11.5 ps, 189 write-data delay cells and
no overflow. The slew margin
answers run 7's sign-off, which read 52 pins over the slew limit (worst
0.459 ns against 0.32 ns). The hold margin stays below the tree stage's
15 ps: a first global route of run 8 with 20 ps took every path that the
tree stage had left between 15 and 20 ps as a miss and inserted 2,728 hold
buffers, where 10 ps inserted 12 on the same tree. The
kit's technology view has no antenna rules, so ``repair_antennas`` inserts no
diode. ``check_antennas`` is not run in the flow, because on this block it
walked every wire for over 15 minutes to report nothing, and sign-off runs it. Detailed routing runs between M2
and M7 with the router's default number of iterations.

Setup is repaired at placement and after the tree on one corner, at global
route on both, and by the ECO stage below. A two-corner setup repair of the
whole block after the tree made no pass in 20 minutes in run 7, which is why
the tree's repair runs on the slow corner alone.

Timing ECO (``make eco``, ``flow/eco.tcl``, checkpoint ``5_3_eco.odb``,
which the finish stage reads): on the routed database the stage extracts
parasitics as the finish stage does, and swaps the logic cells of every
failing setup path from RVT or LVT to the SLVT cell of the same function and
drive, in up to six rounds. The flavours of a cell share its footprint and
pin shapes, so every wire stays as routed and only the GDS changes.
Registers, latches and clock gates keep their flavour, so that no register's
clock-to-output, setup or hold figure moves. A cell is swapped only while
the hold slack through its output stays above 25 ps at both corners, and
only while the SLVT share of the logic cells stays under 30%, below the
specification's 32%. ``5_3_eco.txt`` gives the figures before and after
each round, and ``5_3_eco_swaps.txt`` lists every swap (instance, master,
new master). Extraction drops the router's patches from the database in
memory, so this session writes no database: a second session
(``flow/eco_apply.tcl``) reads the routed database afresh, applies the
listed swaps, and stops on a line that does not parse, a missing instance,
an instance on another master or a missing master. Run 8's first finish,
written from the extracting session, lost 12 wires and left 28,248 V1
enclosure faults in the GDS, and 27,418 M2 minimum-area and 10,568 corner-spacing faults in the routing
check.

The stage does not use the resizer: on this OpenROAD build its first cell
swap on a routed database crashed (signal 11 in the global router's
``addDirtyNet``), with or without the route's guides in the database, and
with a global route made first the repair stopped with RSZ-0074 (a net whose
global route reaches 1 of its 10 pins). Hold misses after routing are therefore left to the margins of the earlier
stages and to the hold ECO below, which adds no cell and no wire.

Leakage recovery
~~~~~~~~~~~~~~~~

After the timing ECO, ``flow/recover.tcl`` swaps logic cells back to a higher
threshold voltage (SL to L or R, L to R) wherever every path through the cell
keeps at least 25 ps of setup slack at SS (``RECOVER_MARGIN_PS``), in rounds
from the cells with the most slack down, with a full timing update after each
round. A swap that costs a neighbouring critical path slack through a slower
slew is undone, and after the last round the swaps kept are settled once more
against the routed database's own slacks. Hold at FF is checked after the
selection. A slew step then undoes a swap that drives a pin over the 0.32 ns
limit, or drives the input of a cell that does, and takes a driver still over
the limit one flavour faster. A check step in a fresh session reads the
final list and stops the flow if a swapped cell has less than the margin or
an endpoint below the margin lost more than 0.05 ps. Every cell that loads a
clock net keeps its flavour: the tree's buffers, inverters and gates, the
dummy loads that balance its leaves by their input capacitance, registers,
latches and clock gates. The swaps are applied
to the routed database in a session of their own (``flow/recover_apply.tcl``,
checkpoint ``5_4_recover.odb``, which the finish stage reads), because
extraction drops the router's patches. At SS leakage is 6.5 times that at TT,
and on run 8 the SLVT cells carried 87% of it. On run 8's ECO database the
step swapped 16,970 cells, took the SLVT share from 25.4% to 12.7% and the
idle-to-full ratio at SS from 23.50% to 20.40%, with setup unchanged.

Hold ECO
~~~~~~~~

The recovery leaves the data cells of the shortest paths on RVT, the slowest
flavour, so a hold miss that routing leaves behind can no longer be lengthened
there without a new cell. ``flow/hold_eco.tcl`` lengthens it at the register
that launches it instead: the register's next slower flavour (SL to L, L to R)
has the same footprint and pin shapes and a longer clock-to-output, so every
wire stays as routed. One session a mode at the fast corner (``func``, then
``shift`` with the ``func`` swaps made first) finds every endpoint whose hold
slack is under 5 ps and swaps the register that launches its worst path, for
up to three rounds; ``5_5_hold_eco_MODE.txt`` lists the swaps. The register's
other paths lose that time in setup, so four more sessions, one for each mode
and corner, time the block with every swap and stop the flow when a worst
setup or hold slack falls below 0 and below its value without the swaps
(``5_5_hold_eco_check_MODE_CORNER.txt``, which also gives the setup slack
left at each swapped register). ``flow/hold_eco_apply.tcl`` then applies the
swaps to the recovered database (checkpoint ``5_5_hold_eco.odb``, which the
finish stage reads). The sessions read the recovery's extraction, since the
recovery swaps only masters. A miss whose launching register has no slower
flavour, or which a port launches, is reported and left. ``make
hold-eco-check-fails`` shows the check failing a swap list that also moves
the register launching the worst ``func`` setup path at SS to its slower
flavour.

On run 11's recovered database the stage swapped one register,
``u_ring_node.request`` (SDFHx1, L to R). Shift-mode hold at FF went from
-2.23 ps to +5.51 ps, and the path it launches into
``u_request_sync.stage_1`` from -2.23 ps to +6.03 ps. Setup at its outputs
kept 562.78 ps (``func``, SS) and 9,387.75 ps (``shift``, SS), and every
other worst slack was unchanged. The check's failing twin on the same
database took ``func`` setup at SS from +0.54 ps to -13.88 ps and failed.

Finish and views
~~~~~~~~~~~~~~~~

Filler cells (FILLER and FILLERxp5) close the rows after routing. Decap cells
are left out, because placed after routing they can break spacing to the
wires. The database, the DEF and the netlist (without physical cells) are
written before extraction, since extraction drops the router's patches. The
SPEF comes from OpenRCX with the platform's rules, and ``6_final_timing.txt``
gives setup and hold at both corners on it. ``flow/corner_timing.tcl`` then
times each mode at each corner in a session of its own, as sign-off does
(``6_timing_func_slow.txt`` and the three others): with several corners
loaded, a mux clock's latency mixes the corners. KLayout streams the GDS from the
DEF and the kit's cell layouts. The memory has no layout in the kit, so its
cell stays empty.

The views are written from the final database. The Liberty model of each
corner is written in an OpenROAD session that has loaded that corner only, so
that the fast view cannot take the slow corner's delays. The SDC's driving
cell would be counted into every arc of the model, so the ports are driven
ideally while the model is written. The LEF abstract (``flow/abstract.tcl``)
describes the L with an OVERLAP obstruction, blocks M1 to M7 over the L
except around each pin on its own layer, leaves the notch free, and carries
the M7 supply straps as the power pins. The integration notes describe the
hand-off set that ``make handoff`` builds from these views. The constraints of each mode are written from a
session that has read that mode's SDC on the routed block, so the hand-off
SDC has every port budget resolved against the built tree. In shift mode the
session holds the clock gates' test enables at 0, as the flow and sign-off
time that mode, and then moves ``scan_en``'s case value from the port to the
pins that it reaches through its buffer tree: 1 on every load but the gates'
test enables, which keep 0. The written SDC thus holds no case value that
contradicts another, and a fresh session reads it without warning.

The hand-off report collects the power report that ``make power-ratio`` wrote
(``POWER_REPORT``, by default ``BUILD/power/power_ratio.txt``), and first
checks that it names the handed-off build's ``6_final.odb``
(``scripts/handoff_power_check.sh``). ``make v2-handoff`` once took release
1.0's power report, since ``handoff.mk`` exports the variable with the
release's build folder; that check now stops such a report, and
``make handoff-report-fails`` shows it failing. ``scripts/handoff_compare.py``
lists what differs between two hand-off sets.

CI fails on an unconstrained endpoint or input (``check_setup``), a
constraint that matches nothing (any STA warning that reports an object not
found, in the stage logs), an illegal placement (``check_placement`` after
stitching) and an unconnected supply, and then on the floorplan check and on
``signoff run --early``.

Saturation ECO (version 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Version 2 is built from release 1.0's final database and leaves release 1.0's
sources, constraints and stage scripts as they are. ``make v2`` first runs
``views`` for release 1.0 in ``BUILD`` (every stage is kept while its inputs are
unchanged), then these stages in ``ECO_BUILD`` (``build/eco``):

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Stage
     - Script
     - Result
   * - copy
     - ``eco/*.patch`` (``make v2-source``)
     - ``source/``: ``rtl``, ``tb``, ``model`` and ``design.json`` with the patches applied; ``tree/``: the project as version 2 sees it, for the own checks
   * - synthesis
     - ``flow/synth.tcl`` on the patched RTL
     - ``1_synth.v``, the netlist that ``equiv`` compares with the patched database
   * - patch
     - ``flow/saturation_patch.py``
     - ``7_patch.txt``: the net-level patch and, for each tap, every net that carries it
   * - edit
     - ``flow/saturation_edit.tcl``
     - ``7_1_edit.odb``, ``7_1_edit.txt``, ``scan_chains.txt``
   * - route
     - ``flow/saturation_route.tcl``
     - ``7_2_route.odb``
   * - touched paths before
     - ``flow/saturation_paths.tcl`` on release 1.0's database
     - ``7_paths_before_slow.txt``, ``7_paths_before_fast.txt``
   * - finish
     - ``flow/saturation_final.tcl``
     - ``7_3_fill.odb``, ``7_3_fill.spef``, ``7_3_swaps.txt``, ``7_3_recover.txt``
   * - swaps
     - ``flow/saturation_apply.tcl``, then ``flow/corner_timing.tcl`` and ``flow/gds.sh``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds`` and the timing of each mode and corner
   * - touched paths after
     - ``flow/saturation_paths.tcl`` on the ECO's database
     - ``7_paths_after_slow.txt``, ``7_paths_after_fast.txt``

The netlists keep register names but not gate names, so the patch generator
finds nets by their function. It evaluates release 1.0's final netlist and the
patched RTL's netlist on the same random register states, port values and
memory outputs (4,096 of each, with the register address mostly zero so that
every register is addressed), and lists every release net that equals a new
register's next state or its complement. The saturators' clip conditions come
out as two nets for each part (above the range and below it), each with two
buffered copies, so every part gets two detect registers and every select is
tapped as it is. The read multiplexer's changes go into its own terms, inside
the hold and reset logic that surrounds them, so that they act in exactly the
states in which the patched RTL's do. The generator then applies the patch to
its copy of the release netlist and requires every register to take the
patched RTL's next state on three more sets of random states, and stops
otherwise. ``make v2-patch-fails`` gives it a patch that decodes the wrong
address for ``IDENTIFICATION`` bit 9, which it must fail.

The edit session reads release 1.0's extraction and taps, of the nets that
carry a select, the one whose worst path has the most setup slack at SS. It
removes the fill, starts an incremental global route, and creates the cells
and nets. Each new register is a scan flop on the clock net, ``scan_en``
branch and chain position of a flop beside it under the same gate
(``u_lms_update.step_real[0]``, ``u_rls_update.step_real[0]`` and
``u_register_file.aborted_sticky``): it is stitched in after that flop, ahead
of any hold buffer on the shift path, and the session writes the ECO's chain
list. Every new cell starts at the centre of the cells that it connects to
(wide nets such as the reset's root are left out of the centre), and the
legaliser runs with every existing cell locked, so that only new cells move.
Every net whose pins changed loses its wires, and the incremental global route
gives it new guides. The detailed route then routes those nets, and may move
neighbouring wires. The edit session reads the constraints before the
parasitics, so the slacks with which it ranks the candidates of a tap are not
sign-off's. They only rank the candidates, and the touched-path reports give
the slacks before and after.

The finish fills the rows and extracts the parasitics. A tapped net carries
one more load and a new wire, so the worst path through it can lose setup
slack. Where it has less slack than in release 1.0's database (the touched-path
report, same session setup as sign-off's) and less than 25 ps, the slowest logic cell of that path
is swapped to the next faster flavour of the same footprint (RVT to LVT, LVT to
SLVT), up to ten times a tap, while the hold slack at the cell's output stays
above 10 ps. The swaps keep every wire, so ``flow/saturation_apply.tcl``
applies them to the filled database, which was written before extraction, and
the extraction stays valid. The touched-path reports list, for every tap, the
worst path through its net, and, for every new register and the three read
registers, the worst path into and out of it, setup at SS and hold at FF.

Release 1.2 build
~~~~~~~~~~~~~~~~~

Release 1.2 is version 2 built again from synthesis in ``LP_BUILD``
(``build/lp``) by ``lp.mk``. Release 1.0's and release 1.1's files and stages
stay as they are: ``lp.mk`` calls the release's stage targets with
``BUILD=$(LP_BUILD)`` and ``-o synth``, so every stage script and common
script runs unchanged and make never runs the release's synthesis there.
Where a stage differs it has a script of its own:

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Stage
     - Script
     - Result
   * - copy
     - ``make lp-source``
     - ``source/``: version 2's patched copy with release 1.2's own patches (``lp/*.patch``, applied after version 2's; this release has none); ``tree/`` for the own checks
   * - synthesis
     - ``flow/lp_synth.tcl``
     - ``1_synth.v``: the release's synthesis script, with ABC given only the flavours in ``LP_MAPPING_FLAVOURS`` (all three for release 1.2, as in the release; LVT and RVT for attempt 2, run 17)
   * - floorplan to the tree
     - the release's scripts
     - ``4_cts.odb``
   * - setup repair after the tree, shift-mode hold repair, global route
     - the release's scripts, run by ``flow/lp_wrap.tcl``
     - ``4_cts_setup.odb``, ``4_2_shift_hold.odb``, ``5_1_global_route.odb``
   * - detailed route, timing ECO
     - the release's scripts
     - ``5_3_eco.odb``
   * - leakage recovery
     - ``flow/recover.tcl`` at ``LP_RECOVER_MARGIN_PS`` (5 ps)
     - ``5_4_recover.odb``
   * - second recovery
     - ``flow/lp_recover.tcl``
     - ``5_4_lp_recover_swaps.txt``
   * - registers
     - ``flow/lp_registers.tcl`` (``LP_SWAP_SET=registers``)
     - ``5_4_lp_register_swaps.txt``
   * - leaf buffers
     - ``flow/lp_registers.tcl`` (``LP_SWAP_SET=leaves``)
     - ``5_4_lp_leaf_swaps.txt``
   * - hold ECO
     - ``flow/hold_eco.tcl`` with the earlier swaps made first, then ``flow/lp_apply.tcl``
     - ``5_5_hold_swaps.odb`` with every list applied in order
   * - hold delay cells
     - ``flow/lp_hold_buffers.tcl``
     - ``5_6_hold_buffers_{func,shift}.txt``, ``5_6_hold_edit.odb``, then ``5_5_hold_eco.odb`` routed
   * - finish, corner timing, GDS
     - the release's scripts
     - ``6_final.*``, then ``make lp-synchronisers`` and ``make lp-timing-floor``

Mapping without SLVT (attempt 2, run 17) leaves SLVT to the repairs of
placement and the tree and to the timing ECO, which put it only on the paths
that need it. That build missed the placed-timing target (-80.4 ps against
-47 ps), and its repairs took three synchroniser stages to SLVT, which the
release's stage scripts give no means to prevent. Attempt 3 (run 18) met both
ratio targets with the release's mapping, so release 1.2 maps as the release
does and leaves the saving to the stages below. With that mapping on version
2's netlist (run 19) the setup repair after the tree still took one
synchroniser stage to SLVT, so release 1.2 runs the repairs after the tree
and at global route through ``flow/lp_wrap.tcl``. The wrapper sources the
release's script unchanged; each ``set_dont_use`` of the script also bars
``DFFASRHQNx1`` in RVT and SLVT (every ``DFFASRHQN`` instance of the netlist
is a synchroniser or reset-synchroniser stage or the register that a crossing
samples, all mapped to LVT), and before the script writes its database the
wrapper compares each such instance with its cell when the script first barred
cells, and stops the stage on a change. ``make lp-wrap-fails`` runs it on a
script that moves one stage to RVT, which it must stop. The tree stage itself
is the release's line: all 26 stages keep their cell through it (run 19). The
recovery
margin is the measured difference between the recovery's timing session and
sign-off's on the same database (run 15): the two extractions are the same
and internal slacks agree to 0.001 ps, while port paths read up to 4.3 ps off
because the recovery's session picks each clock's reference register before
it reads the parasitics. A margin of 5 ps covers that, and it also shrinks the
set of endpoints under the margin, near which the recovery undoes every swap.

The release's recovery swaps every cell above a round's threshold at once and
undoes, for good, every swapped cell of a path that falls under the margin,
so a long path keeps all of its SLVT cells when swapping all of them would
cost more than its slack. The second recovery works on the recovered
database in rounds from 60 ps down to the margin plus 2 ps: a path that falls
under the margin gives back every other swapped cell of its own (every one
from the fifth pass), or, where none of its cells was swapped, the swapped
cells that load its nets or drive its cells two stages back. A cell given
back is tried again in a later round, up to three times. A last pass gives
back a swap that drives a pin over the slew limit, and the session stops if
an endpoint under the margin lost slack or the slew violations grew.

The register step swaps flops (not the asynchronous-reset flops of the
synchroniser and reset-synchroniser stages, not latches or clock gates) to
their next slower flavour in rounds from 300 ps of slack down to the margin
plus 30 ps, undoing every swap whose slack falls under the margin or that
costs an endpoint under the margin any slack. A last pass gives back every
swap that drives a pin over the slew limit at SS, or drives a cell that does,
and the session stops if the slew violations grew: a register one flavour
slower drives its net more weakly, and in run 19, which had no such pass, one
register taken to RVT drove seven pins to 323 to 327 ps against the 320 ps
limit (sign-off's ``electrical`` check, run on run 19's database beside run
20). Its hold sessions at FF, first
in function mode and then in shift mode, drop the swaps that leave a hold
endpoint under 5 ps and worse than before.

The same script then takes the SLVT leaf buffers of the trees outside the
four regional gates (control, ``obs_clk`` and ``ring_clk``) one flavour
slower, where every path that their registers launch keeps the margin and
15 ps, with the same setup and hold sessions. These trees draw the same power
in the idle window as in the full one (run 15), the control tree's local
gates included, so their saving lowers both windows alike, which the ratio
favours. The regional trees save mostly in the full window, which would raise
the ratio at TT, and are left alone. Only the leaves move, so insertion grows
by a few ps; the clock report and ``make lp-clock-compare`` hold it to 350 ps
and to 20 ps of release 1.1's. The hold ECO's
sessions take the earlier swaps as made before their own
(``HOLD_ECO_APPLIED``), and ``flow/lp_apply.tcl`` applies every list to the
recovered database in order.
``make lp-synchronisers`` requires the 26 stages to keep their synthesised
cells in the final netlist and no swap list to name one. The hold ECO's
choice (``flow/hold_eco.tcl``, the release's script) does not bar the stages:
a stage that launches a hold miss would be swapped, and only that check would
show it.

The swap-only hold ECO lengthens a hold path only at its launching register,
so a miss launched by a register that is already RVT, or ending on a
synchroniser stage, stays (run 19: -2.57 ps in shift mode at FF at the
request synchroniser's first stage). ``flow/lp_hold_buffers.tcl`` then puts
a delay cell in front of each endpoint under the 5 ps floor at FF. In each
mode at the fast corner, in a session of its own and on the recovery's
extraction with every swap made, it tries HB1 to HB4 in RVT at the endpoint
and keeps the first that lifts it to the floor plus a 5 ps guard for the new
wires, which that session times without parasitics. The edit step puts the
chosen cells into the database inside an incremental global route, legalises
the new cells alone (every other cell is locked) and takes the wires of the
nets whose pins changed; the route step routes them in detail. With no
endpoint under the floor the database passes unchanged. The detailed router
sweeps the whole die in each pass even for one changed net (about 30 minutes
a pass here, at 30 GB), and in run 20 it stopped after an hour on a pin
without an access point (DRT-1231) on a net that the edit had not touched.
``scripts/lp_hold_route.sh`` therefore runs the route step up to three times:
after such a stop it adds the pin to a list named by the edited database's
digest, and the next attempt takes the wires of every listed pin's net as
well, which the router then routes again from its guides. Any other failure,
or the same pin twice, stops the stage. This repetition has not yet run to
the end.
``make lp-timing-floor`` then reads the finished timing of each mode at each
corner, one session each (``flow/corner_timing.tcl``), and fails unless
setup is at least 0 ps at both corners, hold at least 0 ps at SS and at
least 5 ps at FF; ``make lp-timing-floor-fails`` must fail a hold floor of
1 ns.

Version 3 build
~~~~~~~~~~~~~~~

Version 3 (release 1.3) is version 2 with the RLS matrix scaled as a whole and
``PHASE`` held from the strobe, built by ``v3.mk`` in ``V3_BUILD``
(``build/v3``). ``make v3-source`` copies release 1.0's ``rtl``, ``tb``,
``model`` and ``design.json`` and applies version 2's patches (``eco/``) and
then version 3's (``v3/``). Synthesis reads the copy's RTL and runs again only
when that RTL changes. Every later stage is the release's own script, called
with ``BUILD=$(V3_BUILD)`` and ``-o synth``, from the floorplan through the
timing ECO, leakage recovery, hold ECO, finish and GDS. The tree stage and
the repairs after the tree and at global route run through
``flow/v3_wrap.tcl``, under stage names of their own (``v3_cts`` to
``v3_global_route``) and with ``-o global-route`` for the later targets. The
wrapper frees the clock gates in each electrical repair and gives each its
cell and ``dont_touch`` back afterwards, because in run 21 the tree stage's
repair could not buffer the enable net of the register file's gate beside
the control tap (RSZ-3006). It runs the script through release 1.2's wrapper
(``flow/lp_wrap.tcl``), which bars the synchroniser cell's RVT and SLVT
flavours, since on version 2's netlist the setup repair after the tree took a
write-pointer synchroniser stage to SLVT (run 19). In the tree stage, ahead of
that repair, the wrapper also moves each clock leaf buffer whose net has a
register or gate clock pin over 60 ps at SS on placement parasitics to the
centre of its sinks, with the tree builder's dummy loads on that net, and
writes what it moved to ``4_cts_leaves.txt``. In run 21 the tree builder left
four leaf buffers of the control tree beside the control tap, 40 to 70 um
from their sinks, and sign-off read 86.5 ps of clock-pin slew at TT on one of
them against its 60 ps limit. A buffer added in front of the far sinks instead
made those sinks 20 to 30 ps later in the same estimate, where the move left
the latest register arrival as it was. ``make v3-synchronisers``
checks the final netlist and every swap list for those stages. The recovery runs at
a 5 ps margin (``V3_RECOVER_MARGIN_PS``) where release 1.0 used 25 ps, since
runs 16 to 19 measured 0.001 ps between the recovery's timing and sign-off's
inside the block and 4.3 ps on port paths. Version 2's saturation ECO and
release 1.2's stages are not part of this build.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - ``v3``
     - Every stage to the GDS in ``build/v3``
   * - ``v3-cases``, ``v3-model-check``
     - Version 3's cases against its generator, and its model check with each damaged part (CORDIC table, update rule, matrix a block late, entries clamped one by one), which must fail
   * - ``v3-bench``, ``v3-ci-flow``
     - Sign-off's lock, design and bench checks on the copy, and CI's part of the flow (through the stitched global placement, the floorplan check and its twin, and ``signoff run --early``)
   * - ``v3-signoff``, ``v3-own-checks``, ``v3-handoff``
     - The full sign-off on ``signoff/dpd_observer_v3.toml`` with every own check, the own checks alone, and the hand-off set in ``build/v3/handoff``

Version 4 build
~~~~~~~~~~~~~~~

Version 4 (release 1.4) is version 3 with no sample or block of an aborted
capture left in the engine. ``v4.mk`` builds it through version 3's targets
with version 4's settings: the folder ``V4_BUILD`` (``build/v4``), version
4's patches (``v4/``) applied after version 3's, the configuration
``signoff/dpd_observer_v4.toml`` and the case folders ``v3`` and ``v4``. Each
target ``v4-NAME`` runs ``v3-NAME`` with these settings, so ``make v4`` runs
the same stages as ``make v3``, the tree and global-route stages through
``flow/v3_wrap.tcl`` included, and ``make v4-signoff`` signs off the result
with every own check.

Two stages of the routed database run through wrappers in version 4, named
by ``ECO_SCRIPT`` and ``HOLD_ECO_SCRIPT``, whose defaults are the release's
scripts. ``flow/v4_eco.tcl`` runs the release's timing ECO and then works on
the capture end of each endpoint still failing at SS, for up to three
rounds. The capture register goes to SLVT, and if the endpoint still fails,
its clock leaf buffer goes to the next slower flavour (SLVT to LVT to RVT)
while the endpoint gains, the hold slack at the inputs of every register on
that leaf stays at 5 ps or more and the setup slack of every path out of them
at 10 ps or more. Only leaves whose loads are all registers are taken. Both
swaps keep the footprint and pins, so every wire stays as routed, and the
swaps join the ECO's list for ``flow/eco_apply.tcl``. ``flow/v4_hold_eco.tcl``
runs the release's hold ECO and then, for a hold miss launched at an input
port, where no register can be slowed, takes the capturing register to its
next slower flavour when the endpoint gains, which in this library shortens
its hold time. The hold ECO's check steps time every mode and corner with
these swaps as with the others. Version 4 needed both: after routing, the
release's ECO left two RLS partial-product bits at -14.4 ps behind two x1
gates that drive 48 um of wire each, and shift mode at FF missed hold by
1.9 ps from ``scan_in[13]`` through three RVT buffers (run 23).

Floorplan and scan check
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.tcl`` holds the database to the floorplan page and
to the chains above. Its scan checks are:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Passes when
   * - ``scan_flops``
     - Every flop other than a synchroniser stage is a scan flop, and the only latches are lockup latches
   * - ``scan_enable``
     - Every scan flop has SE on ``scan_en``
   * - ``chains_stitched``
     - Every chain can be traced from ``scan_in[i]`` through SI pins, lockup latches and buffers to ``scan_out[i]``, and every scan flop is in exactly one chain
   * - ``chain_count``
     - Sixteen chains reach their ``scan_out``
   * - ``chain_lengths``
     - The longest chain is within 10% of the scan flops divided by 16, and the chains of one domain are within 10% of each other
   * - ``chain_domains``
     - Every chain stays in one clock domain
   * - ``chain_lockups``
     - A lockup latch clocked from the region before it stands at every change of gated region
   * - ``chain_synchronisers``
     - No synchroniser stage drives a scan input, a lockup latch or a scan output
   * - ``chain_file``
     - ``scan_chains.txt`` lists the chains in the order of the netlist

The broken copy written by ``tests/cases/floorplan_broken.tcl`` has a bank
turned by 90 degrees, a buffer in the notch, signals allowed on M8, one scan
input cut, one ``ring_clk`` flop moved onto the core clock and ``scan_out[15]``
driven from a synchroniser's first stage. Every scan check above except
``scan_flops`` and ``scan_enable`` fails on it.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``make scan-shift`` runs ``tests/scan_shift/scan_shift.py`` on ``NETLIST``
(``BUILD/6_final.v`` unless set) and ``CHAINS`` (``BUILD/scan_chains.txt``).
The script first traces every chain of the chain file through the netlist,
from ``scan_in[i]`` through SI pins, lockup latches and buffers to
``scan_out[i]``. It then builds the netlist in Verilator with the kit's
combinational cell models and its own models of the sequential cells, the
clock gates and the memory, which are in ``tests/models`` and shared with the
power ratio check. The kit ships
Verilog for the RVT cells only, so the script renames copies of the models
for the LVT and SLVT flavours in its build folder. The simulation holds
``scan_mode`` and ``scan_en`` at 1 with the functional clocks idle, and shifts
each chain with its own phase of a 16-bit maximal-length sequence for twice
the longest chain plus 64 cycles. Once a chain of N scan flops has filled,
every bit at its ``scan_out`` must equal the bit shifted in N cycles earlier,
inverted when N is odd. For 17 consecutive cycles after the
longest chain has filled, the output of every chain element is also compared
with its predicted value, which finds two elements in the wrong order.

The check prints a PASS or FAIL line for each chain and a summary line, and
exits with an error on any failure. A missing file, a line of the chain file
that does not parse, a chain that cannot be traced, a name that the netlist
declares both as a net and as an instance, a build or simulation error and a
run past 600 seconds all fail it. ``make scan-shift-fails`` writes a copy of
the netlist with two flops of chain 5 swapped and the scan input of one flop
of chain 9 left open (``tests/scan_shift/break_netlist.py``), and passes only
when the check fails exactly chains 5 and 9 on it. The build takes about a
minute and a half, and the simulation well under a second.

Clock report
~~~~~~~~~~~~

``make clock-report`` runs ``scripts/clock_report.tcl`` in OpenROAD on
``DATABASE`` (``BUILD/6_final.odb`` unless set) with ``constraints/func.sdc``
and propagated clocks, once at SS and once at FF, each in a session of its
own. The SS session reads the Liberty views that the flow reads, and the FF
session the FF views of the same cell groups. Parasitics come from ``SPEF``
(``BUILD/6_final.spef``) if that file exists, and are otherwise estimated
from the placement, which the report states. The reports are written to
``BUILD/reports/clock_report_SS.txt`` and ``clock_report_FF.txt``.

The region of every flop, latch and macro clock pin is found by tracing its
clock net back through buffers and inverters to a clock gate and on to the
clock mux, whose port input names the clock. A ``core_clk`` sink under the
gate of ``u_capture_gate``, ``u_engine_gate``, ``u_solver_gate`` or
``u_log_gate`` belongs to that region, and one under no gate to the control
group. The figures are the late arrivals of the rising edge at the clock pins,
with the derates of the SDC. For each region the report gives the count, the
smallest, largest and mean insertion delay and the skew of its flops and of
its macros, and the mean macro arrival minus the mean flop arrival. A table
gives the largest arrival of one region minus the smallest of another, whose
diagonal is the skew within each region. The insertion delay at each regional
gate's clock pin, the spread of the four, and the insertion and skew of
``obs_clk`` and ``ring_clk`` follow.

The PASS and FAIL lines hold ``core_clk`` to the specification's limits at
each corner: an insertion delay of at most 350 ps at every flop and at each
of the 18 macro clock pins, a skew of at most 80 ps over all sinks, and a
spread of at most 25 ps between the four gates. ``INSERTION_LIMIT_PS``,
``SKEW_LIMIT_PS`` and ``GATE_SPREAD_LIMIT_PS`` override the limits. The
report also fails when no clock tree is built (no sink lies below a clock
buffer), when a clock pin cannot be traced to a clock port, when a gate is
missing and when an input cannot be read, and ``make clock-report`` then
exits with an error. ``make clock-report-fails`` runs the SS session with
limits of 150 ps and 5 ps and passes only when the insertion or skew line
fails. Each session takes under a minute.

Power ratio check
~~~~~~~~~~~~~~~~~

``scripts/power_ratio.sh`` measures the idle-to-full standard-cell power ratio
that the specification limits to 15%. The ``activity`` step builds the
testbench with Verilator around ``NETLIST``, using the kit's combinational
models for the L, R and SL flavours, and the shared models in ``tests/models``
for the sequential cells and the ``fakeram7_256x32`` banks. The workload run must pass
on the netlist, and its ``FIGURE`` lines give the idle and full-load windows.
For each window two runs are traced into SAIF from 1 us before the window, one
to its start and one to its end, and ``scripts/power_ratio_window.py`` takes
the difference. Every clock pin therefore carries its simulated toggles, and a
closed gate leaves its region's clock pins still. The ``ratio`` step runs
``scripts/power_ratio.tcl`` in OpenSTA once per window and corner, each in a
session of its own, with the SS and the typical-corner Liberty views,
``constraints/func.sdc``, ``SPEF`` when that file exists, and the window's
SAIF. The standard-cell power of a window is the sum of the sequential,
combinational and clock groups of ``report_power``, without the banks. The
report also gives the idle and full power by group: each region's clock tree,
the ``core_clk`` trunk, the ``obs_clk`` and ``ring_clk`` trees, the port
registers, the feedback crossing, and leakage in all and by threshold flavour.
The groups must add up to ``report_power`` within 1e-5 W.

The check fails when the ratio at either corner is above ``POWER_LIMIT_PCT``,
compared without rounding (``make power-ratio-fails`` shows 15.01% against
15% failing), or when the SAIF
of either window gives the activity of fewer than 95% of the netlist's pins. It
also fails on a missing netlist, model or activity file, a workload run that
does not pass or prints no window, a run or analysis that exceeds its time
limit, and a line of the power or annotation report that it cannot read. It
prints ``POWER RATIO PASS`` or ``POWER RATIO FAIL``. Without a SPEF file the
analysis reads ``POWER_ODB`` instead of the netlist and estimates the wire
loads from its placement, and the log says so. The gate-level bench is built
without C++ optimisation, which halves its build to about 11 minutes, and the
five runs then take about 6 minutes. Both window files are kept while the
netlist, the models, the testbench and the workload cases stay unchanged.
