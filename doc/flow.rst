Flow
====

The block is built by its own Yosys and OpenROAD scripts, one script per stage,
each of which reads the checkpoint of the stage before it and writes its own.
``make`` drives the stages. The kit is ASAP7, read from the platform directory
under ``$FLOW_HOME`` (``/opt/orfs/flow`` unless set). Clock tree, routing and
ECO stages follow the same pattern and will take the numbers 4 onwards.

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

Every file is written to the build folder (``BUILD``), and each stage's log to
``BUILD/logs``. ``flow/common.tcl`` holds what every OpenROAD stage shares: the
slow-corner Liberty views, the cells that are never used, the routing layers
and the thread count.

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

The SystemVerilog is read by ``read_slang`` and flattened. Register cells are
renamed after the wires that they drive before mapping, so that the netlist
keeps the RTL register names. No adder map is used. ABC maps for a delay
target of 941 ps against LVT, RVT and SLVT cells at the slow corner, and the
flops map to the LVT library. DFFHQx4 is never used, because it has no scan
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
fan-out repair and detailed placement follow, then ``repair_timing -setup`` on
the worst 20% of the violating endpoints with at most four passes, and detailed
placement again. ``check_placement`` must pass. Timing is reported at the slow
corner with ideal clocks, the SDC's uncertainty and 5% derates, together with
the violating endpoints by module, the utilisation over the L and the share of
each threshold flavour. A global route with ``-allow_congestion`` at the end
prints the usage and overflow of each layer in the log, and lists any
overflowing edge in ``3_place_congestion.rpt``. The route is not kept.

CI fails on an unconstrained endpoint or input (``check_setup``), a
constraint that matches nothing (any STA warning that reports an object not
found, in the stage logs), an illegal placement (``check_placement`` after
stitching) and an unconnected supply, and then on the floorplan check and on
``signoff run --early``.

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

Power ratio check
~~~~~~~~~~~~~~~~~

``scripts/power_ratio.sh`` measures the idle-to-full standard-cell power ratio
that the specification limits to 15%. The ``activity`` step builds the
testbench with Verilator around ``NETLIST``, using the kit's combinational
models for the L, R and SL flavours, and the models in ``tests/power`` for the
sequential cells and the ``fakeram7_256x32`` banks. The workload run must pass
on the netlist, and its ``FIGURE`` lines give the idle and full-load windows.
For each window two runs are traced into SAIF from 1 us before the window, one
to its start and one to its end, and ``scripts/power_ratio_window.py`` takes
the difference. Every clock pin therefore carries its simulated toggles, and a
closed gate leaves its region's clock pins still. The ``ratio`` step runs
``scripts/power_ratio.tcl`` in OpenSTA once per window with the typical-corner
Liberty views, ``constraints/func.sdc``, ``SPEF`` when that file exists, and
the window's SAIF. The standard-cell power of a window is the sum of the
sequential, combinational and clock groups of ``report_power``, without the
banks.

The check fails when the ratio is above ``POWER_LIMIT_PCT``, or when the SAIF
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
