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
   * - placement
     - ``flow/place.tcl``
     - ``2_2_pdn.odb``, ``constraints/func.sdc``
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
   * - ``place``
     - Placement with timing repair, after ``floorplan``
   * - ``check-floorplan``
     - ``scripts/check_floorplan.tcl`` on the placed database
   * - ``check-floorplan-fails``
     - The same check on a deliberately broken copy (``tests/cases/floorplan_broken.tcl``), which must fail
   * - ``early``
     - ``signoff run`` with ``--early`` on the placed database, written to ``BUILD/early``
   * - ``ci-flow``
     - All of the above, as CI runs it
   * - ``clean-flow``
     - Removes the build folder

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
     - 3
     - Top parameter of the same name, given to synthesis
   * - ``RTL_FILES``
     - ``rtl/*.sv``
     - Sources read by synthesis
   * - ``SIGNOFF_CONFIG``
     - ``signoff/dpd_observer.toml``
     - Configuration for ``early``

For example, ``make ci-flow BUILD=build/flow THREADS=8`` runs the flow as CI
does, and ``make check-floorplan-fails`` shows the check reporting FAIL lines
on the broken copy.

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
flavour (SDFH), with SE on ``scan_en`` and SI tied low until the chains are
stitched. The asynchronous-reset flops of the synchroniser wrappers keep their
cells and stay out of scan. The outline, the notch, the pins and the macros
follow the floorplan page, whose sizes the script computes from the measured
cell area. Taps are placed 25 um apart.

Power grid
~~~~~~~~~~

M1 and M2 follow the rails, M5 and M6 form a 5.4 um mesh, and M7 straps of
0.544 um on a 10.8 um pitch are the supply pins. A macro grid adds M5 straps
over every bank, connected to its M4 supply stripes. The M6 to M7 vias use a
cut pitch of 0.078 um so that their spacing meets the rules.

Placement
~~~~~~~~~

The stage first requires a clean ``check_setup``, a connected grid on VDD and
VSS (``check_power_grid``) and a supply net on every supply pin. The clock
muxes and gates and their inputs are kept as written. Global placement is
timing driven with a target density of 0.60 (routability mode off), followed
by ``repair_design``,
tie fan-out repair, detailed placement, ``repair_timing -setup`` and detailed
placement again. ``check_placement`` must pass. Timing is reported at the slow
corner with ideal clocks, the SDC's uncertainty and 5% derates.

CI fails on an unconstrained endpoint or input (``check_setup``), a
constraint that matches nothing (any STA warning that reports an object not
found, in the stage logs), an illegal placement (``check_placement``) and an
unconnected supply, and then on the floorplan check and on ``signoff run
--early``.
