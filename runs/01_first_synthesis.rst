First synthesis and multiplier count
====================================

The first synthesis of the full RTL (``make synth``, three shared
multipliers, the RTL of the commit that added it) mapped to 138,862 cells and
23,735 um2 including the 18 macros (6,320 um2), with 11,271 flops. The same
RTL with two shared multipliers gave 129,575 cells and 22,598 um2. Both lie
far above the planned 50,000 cells, and two multipliers is the count nearest
it, so ``MULTIPLIER_COUNT`` is 2 from then on. A capture then takes 12,139
cycles in the bench's sustained workload, inside the limit of 12,300.

.. list-table::
   :header-rows: 1

   * - Multipliers
     - Cells
     - Area (um2)
     - Flops
   * - 3
     - 138,862
     - 23,735
     - 11,271
   * - 2
     - 129,575
     - 22,598
     - not recorded

Most of the excess came from the multipliers' pipeline registers. Each 16 by
16 product registered four partial products of 21 bits, about 84 flops where
the product has 33. The datapath now reduces the partial products in a
carry-save tree before the register. The outline follows the measured area
(floorplan page, Outline).

At the floorplan stage, with ideal clocks and no wires, the worst setup slack
was already -363 ps. The worst paths ran from multiplier products into the
sums that follow them (``rls_update`` gain product, the gradient and model
sums of ``product_scheduler``, the correlator product and the CORDIC
iterations), so the RTL was pipelined further before placement was judged.
A timing-driven global placement of that netlist did not finish in 30
minutes, because its first timing pass inserted about 34,000 buffers, and it
was stopped.
