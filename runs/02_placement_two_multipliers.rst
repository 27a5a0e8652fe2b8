Placement at two multipliers
============================

The datapath was reworked before this run: products are reduced in a
carry-save tree before their pipeline register, three units share their own
multipliers within a sample, and ``MULTIPLIER_COUNT`` is 2. Synthesis gave
79,083 cells (A = 10,975 um2 of standard cells with scan flops), so the
outline shrank from 231.12 to 192.24 um square at 54.47% over the L.

Global placement ran timing driven with the resizer's changes discarded,
then ``repair_design`` and ``repair_timing -repair_tns 20 -max_passes 4``
and detailed placement, in 39 minutes on 4 threads. From the placement
report (slow corner, ideal clocks, SDC uncertainty and derates)::

    worst_setup_slack_ps -356.8
    total_negative_slack_ps -348816.0
    violating_endpoints 2618

Repair moved the worst slack from -487 to -357 ps. A global route for the
estimate only found no overflow, 24.3% of the routing resources used (M2 42%,
M3 46%). The SLVT share was 14.1% and the utilisation over the L after
placement 55.10%.

The limiting paths stay inside single pipeline stages of the engine:

.. list-table::
   :header-rows: 1

   * - Module
     - Worst slack (ps)
     - Path
   * - ``basis_generator``
     - -357
     - square sum to the saturated magnitude and the Booth digits of m4
   * - ``product_scheduler``
     - -349
     - multiplier product to the model sum
   * - ``cordic``
     - -331
     - two iterations a stage
   * - ``correlator``
     - -312
     - correlation accumulate
   * - ``rls_update``
     - -310
     - gain product
   * - ``complex_multiplier``
     - -293
     - final add of the product

Reading the unplaced netlist with the same constraints showed the same
pattern with a worst slack of -310 ps, and the adders in those stages were
the stock Brent-Kung carry lookahead. Mapping them as Kogge-Stone in
synthesis (next run) was the change taken from this run. Further
pipelining of the basis, model sum and CORDIC stages is still needed, and the
estimation loop has 2 spare cycles on the coefficient side and 6 on the
phase side for it.
