First full pass to a routed GDS
===============================

This run takes the placement of run 3 through the clock tree, global and
detailed routing, fill, extraction, the GDS and the hand-off views, and then
makes a full ``signoff run`` on the result. It is the RTL and the placement
of run 3, so it predates the second review's fixes and the reset delay
stages. The stages were started one at a time with ``BUILD=build/pass1
THREADS=8`` (``openroad -exit flow/STAGE.tcl``, then ``flow/gds.sh``), not
through make, because make would have synthesised the newer RTL first. The
clock stage was the first version of ``flow/cts.tcl``: trunk, gates at the
taps and subtrees as now, but memories hung directly on leaf buffers, no
latency balance, and a hold repair allowed to break setup. Sign-off was
``signoff run signoff/dpd_observer.toml -D build=build/pass1``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree
     - 8 subtrees, 2,550 hold buffers; setup -251.9 ps, hold +7.6 ps (placement parasitics)
   * - Global route
     - no overflow (M2 43.5%, M3 45.0%); 104 more hold buffers; setup -293.4 ps
   * - Detailed route
     - 0 violations after the router's iterations, 1 h 52 min on 8 threads, 29 GB peak
   * - Finish (extracted, both corners)
     - setup -249.9 ps, TNS -224.1 ns, 2,454 endpoints; hold -2.4 ps at one endpoint
   * - GDS and views
     - GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and both modes' SDC written

Sign-off ended ``SIGNOFF FAIL`` (excerpt in ``05_signoff_excerpt.txt``)::

    SIGNOFF FAIL dpd_observer (not signed off): 7 passed; failed: equiv, structure,
    crossings, placement, macros, routing, antenna, drc, lvs, corners, parasitics, sdc,
    constrained, exceptions; open: gatesim, rtl, grid, power, ir, slack, clocks,
    electrical, record; not applicable: frozen, rebuilt, levels, faults

Every check in the failed list failed only because a pending row still named
it while nothing under it failed: equivalence with the synthesised netlist,
structure, crossings (with the crossing list of the configuration), placement,
macros, routing, antennas (the kit has none), DRC (no marker outside the 16
rules that stock blocks break), LVS by connectivity, corners, parasitics and
the three constraint checks all pass on this layout. Their rows were removed.
The open checks are:

- gatesim, rtl, power and ir: the routed netlist is of the earlier RTL, and
  the current testbench expects the new reset figures, so every run fails at
  its first ring check and no workload activity exists.
- slack: setup -249.9 ps at SS from the capture control, the engine datapath
  and the solver; shift-mode hold -131.9 ps into the synchroniser first
  stages, which scan_clk times against their neighbours, and 1.6 ps of output
  hold on ``ring_out_data`` at FF.
- clocks: skew 168.4 ps against 80 ps, port register skew 51.9 ps and
  48.6 ps against 47.1 ps, and 166 ps clock slew at 47 capture lane flops.
- electrical: ``scan_en`` reaches 8,754 scan enables unbuffered, because the
  functional SDC holds it by case analysis and the resizer then leaves the net
  alone; 175 ports meet logic without a buffer.
- grid: the trunk and control tap buffers were created after the grid's global
  connect and are dont_touch, which the finish stage's global connect skips.

The own checks on this build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift simulation (``make scan-shift``)
     - 16 of 16 chains, 8,749 flops, 1,234 shifts: pass
   * - Clock report (``make clock-report``), SS
     - insertion 312.4 ps at flops and 348.0 ps at memories (limit 350), gate spread 0.5 ps, skew 173.6 ps: fail
   * - Clock report, FF
     - insertion 214.7 ps and 238.1 ps, gate spread 0.6 ps, skew 121.5 ps: fail
   * - SLVT share (``make slvt-share``)
     - 12.9% of 91,212 cells: pass

The clock report (``05_clock_report_SS.txt``) shows where the skew comes
from: the capture region spans 174 to 312 ps and its memories arrive 42 ps
after its flops, while the log and control regions are early. The latency
balance and the memories' own clock buffers, which run 6 has, came from this
report. Run 6 on the current RTL ended the clock stage with leaf means from
290 to 328 ps and no hold miss.

Failed and stopped attempts on the way: a two-corner setup repair after the
tree made no pass in 20 minutes and was taken out; ``check_antennas`` after
global route walked every wire for 18 minutes and was taken out (sign-off
runs it); the detailed router refused its layer flags; the finish stage found
no LVT filler and called a procedure this flow does not load. Each was fixed
in the scripts before the stage was run again.

Not run on this build: the idle-to-full power ratio on the routed netlist,
whose gate-level workload fails for the same reason as gatesim. On the clock
tree netlist of this build, with estimated wire loads and the testbench of
that time, it was 13.7% (4.13 mW idle, 30.10 mW full).
