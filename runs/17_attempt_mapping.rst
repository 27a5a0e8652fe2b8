Run 17: attempt 2, release 1.2 mapped without SLVT, routed
============================================================

Run 17 is release 1.2's own build in ``build/lp`` (``make lp-route``, then
``make lp-final``, at eight threads, from a checkout of ``8e84e79`` and, for
the stages after the timing ECO, of this run's commit). It synthesises
version 2's unchanged sources with ABC given only the LVT and RVT Liberty,
so that SLVT comes only from the repairs of placement and the tree and from
the timing ECO, and runs every later stage of the release unchanged. The
sources are version 2's patched copy with no patch of release 1.2's own.

Synthesis and placement
-----------------------

Synthesis gives 101,178 cells (101,133 for version 2) and 18,598.2 um2 with
the banks (18,594.3), so the starting utilisation over the L is 53.51%, as
in release 1.1. It maps 30,582 cells to LVT and 70,578 to RVT, against
version 2's 11,916 LVT, 66,393 RVT and 22,806 SLVT. ABC's delay estimate of
the slowest unit rises from 677 to 824 ps, and ten units map at 650 to 712
ps against the 580 ps target.

The repairs then carry the difference, and the flow's stages are unchanged,
so the early figures are far from the release's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 17 (no SLVT in mapping)
     - Release 1.0 (run 12)
   * - Placement, ideal clocks
     - -80.4 ps, 1,329 endpoints, -35.2 ns
     - +0.3 ps
   * - After the tree / after its repair
     - -112.1 ps (1,791) / -32.7 ps (493)
     - -34.0 ps (222) / +19.9 ps (0)
   * - Global route
     - -32.3 ps, 566 endpoints, -6.49 ns
     - -0.5 ps, 2 endpoints
   * - Detailed route
     - 0 violations, 1 h 28 min, peak 32.2 GB
     - 0 violations
   * - Timing ECO, before
     - -41.2 ps, 214 endpoints, SLVT 11.14%
     - -4.7 ps, 12 endpoints, SLVT 23.62%
   * - Timing ECO, after
     - +1.0 ps, 1,775 cells to SLVT, SLVT 12.78%
     - +0.4 ps, 27 cells, SLVT 23.64%

The placement figure misses the specification's placed-timing target (-47
ps) and global route did not meet timing; the run was routed all the same,
since the mapping is to be judged on a routed database, where the timing
ECO and the recovery decide the leakage. The ECO closed every endpoint in
one round, and the design enters the recovery with about half of release
1.0's SLVT cells. Hold at FF after the ECO is +4.2 ps in the flow's two-corner
session, which the hold ECO raises to its 5 ps floor.

Recovery and power
------------------

``make lp-final`` then ran the recovery stages, in the same form as attempt
3 (run 18), on this database. The leakage in the recovery's SS session, a
sum over the cells at their static state, shows what the mapping gives
before and after them, against attempt 1 on release 1.0's database:

.. list-table::
   :header-rows: 1

   * - Step
     - Run 17 (mW)
     - Attempt 1 (mW)
     - Swaps (run 17)
   * - after the timing ECO
     - 1.4776
     - 2.0024
     - 1,775 to SLVT
   * - release's recovery at 5 ps
     - 1.0776
     - 1.2950
     - 16,653 (SL to L 3,858, L to R 9,910, SL to R 2,885)
   * - second recovery
     - 0.9590
     - 1.1248
     - 6,016
   * - registers, leaf buffers
     - not summed
     - not summed
     - 5,995 registers, 147 of 161 leaves

Setup at SS stayed at +2.0 to +2.4 ps through these steps, and no register
or leaf swap was dropped for hold at FF in either mode. The hold ECO found
nothing to swap (hold +9.48 ps at FF in both modes), and the finish, corner
timing and GDS ended:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - function, SS
     - +2.0
     - +27.6
   * - function, FF
     - +260.2
     - +9.5
   * - shift, SS
     - +4,672.5
     - +27.6
   * - shift, FF
     - +4,784.2
     - +9.5

The final netlist holds 5,145 SLVT cells (attempt 3: 8,239), 11,225 LVT and
91,759 RVT.

``make lp-synchronisers`` failed on this database, and with it ``make
lp-final``:

::

  FAIL u_fb_crossing.u_write_pointer_sync.stage_2[1]$_DFF_PN0_: DFFASRHQNx1_ASAP7_75t_L after synthesis, DFFASRHQNx1_ASAP7_75t_SL in build/lp/6_final.v
  FAIL u_fb_crossing.u_write_pointer_sync.stage_2[2]$_DFF_PN0_: ...
  FAIL u_fb_crossing.u_write_pointer_sync.stage_2[3]$_DFF_PN0_: ...
  SYNCHRONISER CHECK FAIL: 3 synchroniser stages changed

No swap list names them, so a repair of placement or the tree, which may
change a cell's flavour, took three second stages of the write-pointer
synchroniser to SLVT. With the mapping's slower logic the paths out of those
stages became critical, and the repairs treat a synchroniser stage as any
other register. The release's mapping leaves them on LVT (runs 16 and 18).
Before this build can be chosen, the stages must be kept from the repairs
from the floorplan on; that is not done yet.

``make lp-power-ratio`` was running at the stop, so the ratio, power and
insertion of this attempt are not yet measured.
