Integration notes
=================

The radio places four copies of one ``dpd_observer`` layout, one for each
transmit chain. The copies differ only in the ``ring_node_id`` strap, which
must be tied to a distinct value for each copy on the same ring.

Clocks and resets
-----------------

``core_clk`` comes from the sample-clock PLL and enters at the middle of the
south edge. ``obs_clk`` is forwarded with the feedback from the observation
ADC interface and enters at the east part of the south edge. It must share
the PLL's reference, because the feedback crossing is a phase-compensation
FIFO that assumes equal frequencies. ``obs_rst_n`` must be released only once
``obs_clk`` is stable. The crossing's start distance reads 3 after every
restart, so it cannot show a change of latency. After every restart, which
``STATUS.FIFO_ERROR`` records, software must find ``DELAY`` again from a
capture, because the feedback can then lie one beat (four samples) earlier or
later than before. A single missing or extra ``obs_clk`` pulse, or a drift of
``obs_clk`` across a ``core_clk`` edge, shifts the feedback by one beat without
any status, so a delay found long ago should be checked from time to time.

Each reset must be held for its minimum length (interface, Resets). A reset
takes effect at the third edge of each clock after its pin falls, so a coefficient strobe or a
ring byte can still appear in those cycles, and the first access after a
release is taken at the fifth edge of its clock. The ring may keep running
while one observer is held in core reset: its frames leave with status
``0x04``.

Ports and sides
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West, upper part
     - ``ref_valid``, ``ref_data``, ``ref_trigger``
   * - West, middle
     - ``coef_strobe``, ``coef_data``
   * - South, middle
     - ``core_clk``, ``scan_clk``, ``core_rst_n``
   * - South, east part
     - ``obs_clk``, ``obs_rst_n``, ``fb_valid``, ``fb_data``
   * - North
     - ``ring_*``, ``scan_*``

The actuator sits beside the west edge and owns 380 ps of the reference
input path and 420 ps of the coefficient output path, counted from the mean
clock arrival at the port registers. The ADC interface owns 470 ps of the
feedback path against ``obs_clk``.

Floorplan and power
-------------------

The north-east notch of the L holds the DAC serializer and is blocked for
placement and for routing on M1 to M7. The block's supply pins are its M7
straps over the whole L, fed from above by the top level. The block's share
of the static IR-drop limit is 2% per rail with 1.5 mW for each SRAM, and the
top level's own drop adds to it.

Hand-off views
--------------

``make views`` writes the views into ``BUILD/views`` from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``dpd_observer.gds``
     - Layout streamed by KLayout from the DEF and the kit's cell layouts. The memories' cells are empty, because the kit has no layout for them.
   * - ``dpd_observer.lef``
     - Abstract with every used layer blocked over the block
   * - ``dpd_observer_ss.lib``, ``dpd_observer_ff.lib``
     - Timing models at the slow and the fast corner, each written in a session that loaded that corner only, with ideal port drive
   * - ``dpd_observer.v``
     - Netlist without filler and tap cells
   * - ``dpd_observer.spef``
     - Parasitics extracted by OpenRCX with the platform's rules
   * - ``dpd_observer_func.sdc``, ``dpd_observer_shift.sdc``
     - Constraints of each mode with every port budget resolved against the built tree

The views of the only routed build so far (run 5) come from the RTL before
the reset delay stages and the crossing window, so their reset figures and
timing do not match the current interface page. They are not for integration.
The README lists what is open.
