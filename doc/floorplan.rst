Floorplan
=========

The block is an L: a rectangle with a notch at the north-east corner that holds
the DAC serializer of the level above. The notch carries a hard placement
blockage and routing blockages on M1 to M7, and no row reaches into it. The
eighteen banks hug the notch's inner corner, the engine fills the concave
corner between them, and each port group faces the block it serves. The
floorplan script (``flow/floorplan.tcl``) computes every size below from the
synthesised netlist, so a new synthesis moves the outline with it.

Outline
-------

With A the synthesised standard-cell area after the scan flops are swapped in,
and M the area of the eighteen banks, the L holds both at a utilisation of 54%
at the start of placement:

.. math::

   M = 18 \times 8.36 \times 42.0 = 6{,}320\ \mathrm{\mu m^2}

   L = (A + M) / 0.54

The notch takes 40% of the width by 35% of the height, which is 14% of the
bounding box, so the bounding box is L / 0.86. It is square, with its side
rounded to a multiple of 2.16 um, which holds whole rows (0.27 um), sites
(0.054 um) and M4 tracks (0.048 um). The notch's sides are rounded to the same
step. The core is inset 0.54 um (two rows) from the die on every side, so that
the edge rails and their vias lie inside the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - First cut
     - First synthesis (``MULTIPLIER_COUNT`` = 3)
     - ``MULTIPLIER_COUNT`` = 2, pipelined RTL
   * - Cells
     - about 50,000
     - 138,862
     - 79,951
   * - A
     - 7,000 um2
     - 18,365 um2
     - 11,025 um2
   * - L area
     - 24,660 um2
     - 45,994 um2
     - 31,749 um2
   * - Bounding box
     - 169.3 by 169.3 um
     - 231.12 by 231.12 um
     - 192.24 by 192.24 um
   * - Notch
     - 67.7 by 59.3 um
     - 92.88 by 79.92 um
     - 77.76 by 66.96 um
   * - Utilisation over the L
     - 54%
     - 53.67%
     - 54.63%

The script writes the measured A, the outline and the resulting utilisation to
``floorplan_size.txt`` in the build folder, and the floorplan check holds the
utilisation over the L to 54% within one point.

Banks
-----

Every bank (``fakeram7_256x32``, 8.36 by 42.0 um) has its signal pins on M4 at
its left edge. Banks stand in face-to-face pairs: the left bank is mirrored
(MY) and the right one is in R0, so that both pin edges face a common channel
of 6.48 um. Only R0 and MY keep the M4 pins on their tracks, because the bank's
origin is placed on the 2.16 um grid. A pair is therefore 2 x 8.36 + 6.48 =
23.2 um wide, and pairs stand back to back. A soft placement blockage over each
channel keeps global placement out of it, so that the hold buffers of the bank
inputs (about five each) find room there later. Rows keep 1.08 um from every
bank.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Group
     - Arrangement
     - Position
   * - Reference (8)
     - One row of four pairs, 92.8 um
     - Upper leg, east end 2.16 um from the notch, top edge at least 10.8 um below the north edge
   * - Feedback (8)
     - Two rows of two pairs, 46.4 by 88.3 um, 4.32 um between the rows
     - Lower leg under the notch, west edge 2.16 um east of the notch line, top 4.32 um below the notch
   * - Log (2)
     - One pair
     - Lower leg at 20% of the width and 15% of the height, clear of the west pin edge

The groups are found by instance name: a path that contains ``log`` belongs to
the log pair, ``reference`` to the reference row and ``feedback`` to the
feedback rows. A group with the wrong count stops the script.

The legs are tightest at the first-cut size, where the upper leg is 101.6 um
wide. The reference row and its 2.16 um from the notch then leave about 6.6 um
at the west end for the ``ref_`` port registers and the ring node. The upper
leg is 59.3 um high, which holds the 42.0 um row, the 10.8 um strip to the
north edge and 4.32 um below it to the notch line. The lower leg is 110 um high
under the notch, which holds the 88.3 um feedback block with 17 um to the south
edge for the feedback FIFO and the ``fb_`` port registers. A much smaller A
would not fit the reference row, and the script then stops in macro placement.
At the current size (``MULTIPLIER_COUNT`` = 2) the upper leg is 114.5 um
wide, so 19.5 um remain at its west end.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Ports
     - Edge
     - Position
   * - ``core_clk``
     - south
     - centre of the die width
   * - ``scan_clk``, ``core_rst_n``
     - south
     - 2.016 um east and west of ``core_clk``
   * - ``obs_clk``, ``obs_rst_n``
     - south
     - from 55% of the width
   * - ``fb_valid``, ``fb_data``
     - south
     - east of ``obs_rst_n`` to 4 um from the east edge
   * - ``ref_valid``, ``ref_data``, ``ref_trigger``
     - west
     - from the notch line to 4 um below the north edge
   * - ``coef_strobe``, ``coef_data``
     - west
     - from 25% of the height to the notch line
   * - ``ring_clk``, ``ring_rst_n``
     - north
     - 6 and 8 um from the west edge
   * - other ``ring_`` ports
     - north
     - 12 um to 30% of the width
   * - ``scan_`` ports except ``scan_clk``
     - north
     - 30% of the width to 4 um before the notch

Pins on the south and north edges are on M5 and those on the west edge on M4.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1, M2
     - rails
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal straps
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical straps, block supply pins
     - 0.544 um
     - 10.8 um
   * - M5 over banks
     - vertical straps on the banks' M4 stripes
     - 0.12 um
     - 2.7 um

The grid generator leaves the notch free, because it honours the routing
blockages there. The row just below the notch also stops at the notch line,
since its upper rail would lie on the blockage edge and be cut.

Clock trunk
-----------

The ``core_clk`` pin sits at the middle of the south edge, and the clock mux
stands beside it. Three BUFx12f SLVT buffers carry the clock straight north,
the first at the mux and the others about 48 um apart, to the tap point at
half the die height. At 200.88 um that point lies at (100.5, 100.4) um, south
of the row of reference banks and south-west of the notch corner (121.0,
129.6) um. The last trunk buffer drives the four regional gates and the
control group's tap buffer, which stand within 5 um around it, so every tap
has the same trunk length. Each gate's enable register stands 3.2 um beyond
its gate. The regions' subtrees start at the taps. Their flops are spread by
placement over much of the die, since placement does not keep a region
together, so the subtrees reach up to about 140 um from the tap.

