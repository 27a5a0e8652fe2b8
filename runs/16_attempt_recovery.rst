Run 16: attempt 1, recovery stages at 5 ps with registers, on a routed database
=================================================================================

Run 16 is the first routed attempt of release 1.2. It judges the recovery
stages alone: the leakage recovery at the derived 5 ps margin, release 1.2's
second recovery, the register step and the hold ECO with their swaps, then
the finish, corner timing, GDS and the power ratio. The starting point is a
routed database mapped as the releases map, against SLVT as well: release
1.0's database after its timing ECO (run 12's ``5_3_eco.odb``, with its
synthesised netlist, chain list and floorplan files), copied to
``build/lp_trial1``. Release 1.0 lacks version 2's twelve registers and 29
cells, which run 14 measured at 6 uW of idle power, so the attempt judges
the stages, and its power ratio runs release 1.0's bench. Commands, at
eight threads, from a checkout of ``8e84e79`` with the release 1.2 stage
scripts of this run's commit:

::

  make -o eco recover BUILD=build/lp_trial1 RECOVER_MARGIN_PS=5
  make -o lp-route lp-final LP_BUILD=build/lp_trial1
  make power-ratio BUILD=build/lp_trial1 POWER_LIMIT_PCT=13
  make clock-report BUILD=build/lp_trial1

Recovery
--------

The release's recovery at 5 ps swapped 17,660 cells (15,743 at 25 ps in
release 1.0) and took the recovery session's leakage at SS from 2.0024 to
1.2950 mW (1.3856 mW at 25 ps). Its last round still gave back 11,516 of
11,576 swaps: a round swaps every cell above its threshold at once, and every
swapped cell of a path that falls under the margin is undone for good, so a
long path keeps all of its SLVT cells when swapping all of them would cost
more than its slack.

Release 1.2's second recovery (``flow/lp_recover.tcl``) works on that
database in rounds from 60 ps down to 7 ps. A path that falls under the
margin gives back every other swapped cell of its own, and every one from
the fifth pass on; a cell given back is tried again in a later round. Its
first version gave back nothing for an endpoint whose path held no swapped
cell (a slower cell beside the path changed its slew), which lost 0.45 ps
under the margin, so it now gives back the swapped cells that load the
path's nets or drive its cells, two stages back, as the release's recovery
does.

.. list-table::
   :header-rows: 1

   * - Round threshold (ps)
     - Swapped
     - Given back
     - Passes
   * - 60
     - 1,070
     - 34
     - 2
   * - 40
     - 2,266
     - 55
     - 2
   * - 30
     - 1,722
     - 69
     - 2
   * - 20
     - 1,538
     - 227
     - 6
   * - 15
     - 1,033
     - 475
     - 12
   * - 10
     - 1,059
     - 865
     - 12
   * - 7, 7
     - 1,101, 972
     - 950, 868
     - 14, 15

It kept 5,992 swaps (SL to L 1,734, SL to R 1,220, L to R 3,038) with no
endpoint under the margin losing slack and no new slew violation, and took
leakage at SS from 1.2950 to 1.1248 mW.

Registers and hold
------------------

The register step swapped 6,166 registers to RVT. Hold at FF rose from
+5.51 to +12.04 ps in function mode and from -2.23 to +5.67 ps in shift
mode, where ``u_ring_node.request`` went to RVT with the rest, so the hold ECO
found nothing to swap in either mode and its four checks passed. Setup at SS
went from +0.80 to +0.40 ps at one endpoint that none of the step's culprit
searches (the path's own registers, registers loading its nets, registers on
its clock nets) traced. An RVT flop's clock pin carries 3% less capacitance
than an LVT one (0.448 against 0.462 fF at SS), so 6,166 swaps move the
tree's arrivals a little; the step does not yet look beyond the leaves of
the path's own registers.

Every synchroniser and reset-synchroniser stage keeps its cell (``make
lp-synchronisers``: 26 stages, 29,845 swaps in six lists).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1
     - Release 1.1 (runs 13, 14)
     - Release 1.2 target
   * - Idle-to-full ratio at SS
     - 13.0427% (0.043 points over)
     - 14.8478%
     - at most 13.0%
   * - Idle-to-full ratio at TT
     - 8.3063%
     - 8.5561%
     - at most 8.5561%
   * - Idle / full-load power at SS (mW)
     - 3.6549 / 28.0224
     - 4.320 / 29.096
     - full not above 29.096
   * - Idle / full-load power at TT (mW)
     - 2.7533 / 33.1477
     - 2.878 / 33.636
     - full not above 33.636
   * - Setup at SS, function mode (flow)
     - +0.4 ps
     - +0.6 ps
     - at least 0
   * - Hold at FF, function / shift mode (flow)
     - +12.1 / +5.7 ps
     - +4.8 / +3.2 ps
     - at least 5 ps (the flow's margin)
   * - SLVT cells (share)
     - 8,394 (7.8%)
     - 13,123 (12.1%)
     - at most 32%
   * - ``core_clk`` insertion at SS, largest at flops
     - 305.8 ps (release 1.0: 306.0 ps)
     - 307.8 ps
     - at most 350 ps, within 20 ps of release 1.1's

The attempt misses the ratio at SS by 0.043 points, 0.012 mW of idle power
at this full-load power, and meets every other target. Against release 1.0's
measured figures (4.3141 / 29.0707 mW at SS) the stages saved 0.659 mW idle
and 1.048 mW full load at SS, 0.116 and 0.455 mW at TT. Version 2's twelve
registers would add about 6 uW idle at SS. Leakage at SS in the idle window
is 1.600 mW against release 1.1's 2.236 mW (run 15): SLVT logic 0.726 mW
(6,992 cells) against 1.216 mW, LVT registers 0.079 mW (3,022 left) against
0.245 mW, while the SLVT clock cells (0.500 mW) are untouched. The full report is
``runs/16_power_ratio.txt``.

Not run on this attempt: sign-off, the scan and four-state simulations and
the floorplan check, since it is not a release candidate (release 1.0's
netlist).
