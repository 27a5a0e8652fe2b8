Placement with Kogge-Stone adders
=================================

Run 2 showed every limiting path inside one pipeline stage of the engine,
and the unplaced netlist already missed by 310 ps. Its adders used the stock
Brent-Kung carry lookahead. Synthesis now maps the carry lookahead as
Kogge-Stone, which took the unplaced worst slack to -148 ps for 8% more
cells (79,951 to 86,661). Nothing else changed. This run (``make place
BUILD=build/flow-r3 THREADS=8``, on the RTL before the final strobe was
masked by an abort, which adds one gate, and on the constraints before the
test ports got their budgets) took about 50 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Synthesised cells
     - 79,083
     - 86,661
   * - Outline (um, square)
     - 192.24
     - 196.56
   * - Utilisation over the L at the start of placement
     - 54.47%
     - 53.79%
   * - Worst setup slack at SS, ideal clocks (ps)
     - -356.8
     - -190.0
   * - Total negative slack (ns)
     - -348.8
     - -162.6
   * - Violating endpoints
     - 2,618
     - 2,170
   * - SLVT share
     - 14.1%
     - 12.7%
   * - Global route estimate, overflow
     - 0
     - 0

The placement report (``03_place_timing.txt`` beside this record) begins::

    worst_setup_slack_ps -190.0
    total_negative_slack_ps -162593.0
    violating_endpoints 2170

The worst paths are spread over the fractional delay sum, the RLS gain
product, the Booth digits of the quintic term, the model sum, the 38-bit
gradient sums and the CORDIC stages, all between -170 and -190 ps. No single
stage dominates any more, so the remaining gap needs another pipeline stage
in those units (the estimation loop keeps 2 spare cycles on the coefficient
side and 6 on the phase side) or a faster cell mix. The target of -47 ps is
not met. The global route estimate (``03_global_route_estimate.txt``) has no
overflow, with M2 at 42% and M3 at 44%.

Not run here: clock tree, hold repair, routing. The SLVT share was measured
with ``scripts/slvt_share.tcl``, which also fails as it must with a limit of 5%.
