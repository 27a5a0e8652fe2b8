Run 18: attempt 3, attempt 1 with the leaf buffers outside the regional trees
================================================================================

Run 18 adds one change to attempt 1 (run 16) on the same routed database in
``build/lp_trial1``: the SLVT leaf buffers of the clock trees outside the four
regional gates (the control, ``obs_clk`` and ``ring_clk`` trees) go to LVT.
Run 15 measured these trees at the same power in the idle and the full-load
window, so each milliwatt saved there lowers both windows alike, which is
what the ratio at SS needs: attempt 1 missed it by 0.012 mW of idle power.
Only the stages after the register step ran again, from a checkout of this
run's commit; attempt 1's own outputs were kept in
``build/lp_trial1/attempt1``. The register stages also ran again, because
their script gained the leaf set, and chose the same 6,166 registers, byte
for byte.

::

  make -o lp-route lp-final LP_BUILD=build/lp_trial1
  make power-ratio BUILD=build/lp_trial1 POWER_LIMIT_PCT=13 POWER_THREADS=4
  make clock-report BUILD=build/lp_trial1

The leaf step's first version took only leaves with no clock gate of any
kind above them and found none, because its walk toward the port stopped at
the first net driven by a port. Its second found 33, because the control
tree's own local gates are clock gates too, although run 15 shows that tree
at the same power in both windows. The step now stops only at the four
regional gates: 162 candidates, of which 155 kept every path that their
registers launch at the margin and 15 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - setup at SS
     - 155 of 162 leaves swapped, none undone, worst setup +0.40 ps (unchanged)
   * - hold at FF, function mode
     - +12.13 ps before and after, none dropped
   * - hold at FF, shift mode
     - +5.67 to +5.73 ps, none dropped

Result
------

The leaves saved 0.085 mW in each window at SS (3.6549 to 3.5695 mW idle,
28.0224 to 27.9371 mW full) and 0.029 / 0.029 mW at TT, as run 15's
per-instance estimate for these trees had it, and the ratio at SS now meets
its target:

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 3
     - Attempt 1 (run 16)
     - Release 1.1 (runs 13, 14)
     - Release 1.2 target
   * - Idle-to-full ratio at SS
     - 12.7771%
     - 13.0427%
     - 14.8478%
     - at most 13.0%
   * - Idle-to-full ratio at TT
     - 8.2257%
     - 8.3063%
     - 8.5561%
     - at most 8.5561%
   * - Idle / full-load power at SS (mW)
     - 3.5695 / 27.9371
     - 3.6549 / 28.0224
     - 4.3201 / 29.0961
     - full not above 29.096
   * - Idle / full-load power at TT (mW)
     - 2.7242 / 33.1185
     - 2.7533 / 33.1477
     - 2.8779 / 33.6357
     - full not above 33.636
   * - Setup at SS, function mode (flow)
     - +0.4 ps
     - +0.4 ps
     - +0.6 ps
     - at least 0
   * - Hold at FF, function / shift mode (flow)
     - +12.1 / +5.7 ps
     - +12.1 / +5.7 ps
     - +4.8 / +3.2 ps
     - at least 5 ps
   * - SLVT cells (share)
     - 8,239 (7.6%)
     - 8,394 (7.8%)
     - 13,123 (12.1%)
     - at most 32%
   * - ``core_clk`` insertion, largest at flops, SS / FF
     - 309.1 / 209.8 ps
     - 305.8 / 209.8 ps
     - 307.8 / 210.7 ps
     - at most 350 ps, within 20 ps of release 1.1's
   * - ``core_clk`` skew, gate spread at SS
     - 42.9 ps, 0.7 ps
     - 43.1 ps, 0.7 ps
     - 45.2 ps, 0.7 ps
     - at most 80 ps, 25 ps

``scripts/clock_compare.py`` against release 1.1's clock reports passes at
both corners (largest change +4.0 ps, the ``obs_clk`` tree's latest arrival
at SS). Every synchroniser stage keeps its cell (26 stages, 30,000 swaps in
seven lists). The full report is ``runs/18_power_ratio.txt``.

This is release 1.0's netlist, so the attempt proves the stages, not
release 1.2. Version 2's twelve registers add about 6 uW idle at SS (run 13),
which leaves the ratio near 12.80%. Release 1.2 itself must be built from
version 2's sources with these stages, either on attempt 2's mapping (run
17), whose recovery was still running at the stop, or on the release's own
mapping (``LP_MAPPING_FLAVOURS="L R SL"``), and then signed off. Not run on
this attempt: sign-off, the scan and four-state simulations and the
floorplan check.
