Interface
=========

This page specifies what is seen at the ports and registers of ``dpd_observer``.
It is the reference for integration and for the testbench. The arithmetic behind
the coefficients and the log is given in the specification (Estimation).

The page describes interface version 2, which releases 1.1 and 1.3 implement.
Version 2 adds ``STATUS.SATURATED`` and reads 2 in the version field of
``IDENTIFICATION``. Release 1.0 implements version 1, which has neither. Both
items are marked "version 2" where they appear. The ports are the same in both
versions.

Ports
-----

Every port is registered at the block boundary.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Sample clock, 1.0625 GHz (941 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``obs_clk``
     - in
     - 1
     -
     - Forwarded feedback clock, 941 ps, same reference as ``core_clk``, unknown phase
   * - ``obs_rst_n``
     - in
     - 1
     - async
     - Feedback interface reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 100 MHz, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz, used only while ``scan_mode`` is 1
   * - ``ref_valid``
     - in
     - 1
     - ``core_clk``
     - Reference beat valid
   * - ``ref_data``
     - in
     - 128
     - ``core_clk``
     - Four reference samples
   * - ``ref_trigger``
     - in
     - 1
     - ``core_clk``
     - Capture trigger, qualified by ``ref_valid``
   * - ``fb_valid``
     - in
     - 1
     - ``obs_clk``
     - Feedback beat valid
   * - ``fb_data``
     - in
     - 128
     - ``obs_clk``
     - Four feedback samples
   * - ``coef_strobe``
     - out
     - 1
     - ``core_clk``
     - One-cycle pulse when ``coef_data`` carries a new coefficient set
   * - ``coef_data``
     - out
     - 192
     - ``core_clk``
     - Six complex coefficients, held between strobes
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Upstream ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Upstream ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Downstream ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Downstream ring byte, zero while ``ring_out_valid`` is 0
   * - ``ring_node_id``
     - in
     - 4
     - static
     - Node address strap
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode: every register runs on ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Scan chain outputs, driven low in the RTL until the chains are stitched

Sample format
-------------

A beat of ``ref_data`` or ``fb_data`` carries four consecutive samples. Lane
``k`` (0 to 3) occupies bits ``32k+31:32k`` and holds the sample with the
lower time index first (lane 0 is the earliest). Within a lane, bits 15:0 are
the in-phase part I and bits 31:16 the quadrature part Q, both signed 16-bit
fractions with 15 fractional bits (full scale is 1.0). Both streams are
valid-only: a cycle with ``*_valid`` low carries no samples and is skipped.

Coefficients
------------

``coef_data`` bits ``32k+15:32k`` hold the I part and bits ``32k+31:32k+16``
the Q part of coefficient ``k``, each a signed 16-bit value with 14 fractional
bits (range -2.0 to just under 2.0).

.. list-table::
   :header-rows: 1

   * - k
     - Basis term
   * - 0
     - ``x(n)``
   * - 1
     - ``x(n) |x(n)|^2``
   * - 2
     - ``x(n) |x(n)|^4``
   * - 3
     - ``x(n-1)``
   * - 4
     - ``x(n-1) |x(n-1)|^2``
   * - 5
     - ``x(n-1) |x(n-1)|^4``

``coef_strobe`` is high for exactly one ``core_clk`` cycle at the end of each
completed capture, and ``coef_data`` changes only in that cycle. It stays at
zero from reset until the first strobe. An aborted capture gives no strobe.

Capture
-------

A capture is armed by writing 1 to ``CONTROL.ARM`` over the ring. Arming opens
the capture clock and the feedback crossing's storage. The state becomes
arming at the ``core_clk`` edge after the one at which the write takes effect
(Register ring), and the capture is ready exactly 12 cycles later.
From then on the first reference beat with ``ref_valid`` and ``ref_trigger``
both high starts the capture and is itself the first beat written. A beat with
``ref_valid`` and ``ref_trigger`` high that does not start a capture is
ignored and counted in ``IGNORED_TRIGGERS``.

The capture writes the trigger beat and the next 511 valid reference beats
(samples 0 to 2,047 of the reference). It then skips ``floor(DELAY/4)`` valid
feedback beats and writes the next 512 valid feedback beats (samples 0 to
2,047 of the captured feedback). Only feedback beats that leave the crossing
in or after the trigger cycle count. A feedback beat that reaches ``fb_data``
in the same ``obs_clk`` cycle as the trigger reaches ``ref_data``, or later,
always counts, whatever the phase of the two clocks. Processing starts once
both streams are written, and ends with ``coef_strobe``. The engine's first
read, from which ``CAPTURE_CYCLES`` counts, is in the fourth ``core_clk`` cycle
after the one in which the capture writes its last beat. The arithmetic is the
specification's (Estimation).

``CAPTURE_CYCLES`` holds the number of ``core_clk`` cycles from the engine's
first read of the last completed capture to its ``coef_strobe``.

.. list-table::
   :header-rows: 1

   * - ``MULTIPLIER_COUNT``
     - Cycles per sample S
     - ``CAPTURE_CYCLES`` at least
     - ``CAPTURE_CYCLES`` at most
   * - 2
     - 6
     - 12,114
     - 12,150
   * - 3
     - 4
     - 8,076
     - 8,112
   * - 4
     - 3
     - 6,057
     - 6,093

With ``CONTROL.CONTINUOUS`` set, the block re-arms itself after each strobe,
so captures follow each other as triggers arrive. The state becomes arming at
the edge after the one that raises ``coef_strobe``, and the capture is ready
13 cycles after the strobe's edge. Writing 1 to
``CONTROL.DISARM`` returns the block to idle at once. In a capture or in
processing this aborts it, sets ``STATUS.ABORTED`` and gives no strobe.
Coefficient updates of blocks that were finished before the abort are kept.
A block writes its log entry in cycle 21 and its coefficients in cycles 25 to
29, counted from the read of its last sample (cycle 0). An abort between these
cycles keeps the coefficients already written, so the block's step can be in
some coefficients only, and ``LOG_POINTER`` is already past the block.
Of the aborted capture's estimation only the coefficients already written
remain, and the next capture starts from phase zero whatever cycle the abort
fell in.

Register ring
-------------

The ring carries frames of eight bytes. A frame is eight consecutive cycles
with ``ring_in_valid`` high. The first valid byte after reset or after a cycle
with ``ring_in_valid`` low starts a frame, and a frame that is cut short by a
low ``ring_in_valid`` is passed on unchanged and performs no access.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Header: bits 7:4 target node, bit 3 write (1) or read (0), bits 2:0 zero
   * - 1
     - Register address bits 15:8
   * - 2
     - Register address bits 7:0
   * - 3 to 6
     - Data, byte 3 holds bits 7:0
   * - 7
     - Status, sent as zero by the originator

Every byte leaves on ``ring_out_*`` exactly 16 ``ring_clk`` cycles after it
arrived on ``ring_in_*``, for frames of every node. A frame whose target is
``ring_node_id`` performs its access once all eight bytes have arrived. It
leaves with its data bytes replaced by the read data (reads) or unchanged
(writes), and with one of these status bytes:

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - ``0x01``
     - Done
   * - ``0x02``
     - Refused: the address is not mapped, the register is read-only, or a coefficient write arrived during processing. Nothing was written.
   * - ``0x04``
     - No answer: the core was in reset, or an earlier access had not finished, or the core did not answer in time. A read returns zero data. A write may or may not have taken effect.

The worst-case answer is well inside the 16-cycle latency: the request is
registered one cycle after the last byte, crosses a two-stage synchroniser
into the core, the slowest access (a log read, which first opens the log
clock) takes 8 ``core_clk`` cycles, and the
acknowledge crosses a two-stage synchroniser back, with one ``ring_clk``
cycle for the phase of the clocks. Frames for this node may follow each other
back to back, and at the rated clocks each such frame finds the previous
handshake finished and is answered. A frame whose access finds the previous
handshake still busy leaves with status ``0x04``.

The core takes an access at the fourth ``core_clk`` edge after the ``ring_clk``
edge that follows the one taking the frame's last byte, or at the fifth when
that ``ring_clk`` edge falls in the synchroniser's window. A read outside the
log returns the value held just before that edge, and a register write takes
effect at that edge. A coefficient write, or a ``CONTROL`` write with
``RESET_COEFFICIENTS``, takes effect one edge later.

Registers
---------

Addresses are word addresses. Unlisted addresses are refused, and a refused
read returns zero data. A read of a write-only field returns zero. Bits outside
the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``IDENTIFICATION``
     - RO
     - ``0x4450_0200 + MULTIPLIER_COUNT``
     - Block code in bits 31:16, interface version in bits 15:8 (2, version 2; 1 in release 1.0), multiplier count in bits 7:0
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - 0 ``ARM`` (write 1, reads 0), 1 ``DISARM`` (write 1, reads 0), 2 ``RESET_COEFFICIENTS`` (write 1, reads 0; refused during processing), 8 ``CONTINUOUS``
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0
     - 2:0 state (0 idle, 1 arming, 2 ready, 3 capture, 4 processing), 8 ``FIFO_ERROR``, 9 ``OBS_RESET``, 10 ``ABORTED``, 11 ``SATURATED`` (version 2); bits 11:8 are sticky and cleared by writing 1
   * - 0x0003
     - ``DELAY``
     - RW
     - 0
     - 7:0 integer delay D of the feedback, in samples
   * - 0x0004
     - ``TAP0``
     - RW
     - 0
     - 15:0 fractional delay tap h0, signed, 14 fractional bits
   * - 0x0005
     - ``TAP1``
     - RW
     - 0x4000
     - 15:0 tap h1
   * - 0x0006
     - ``TAP2``
     - RW
     - 0
     - 15:0 tap h2
   * - 0x0007
     - ``STEP``
     - RW
     - 0x0106
     - 4:0 LMS shift, 10:8 RLS shift
   * - 0x0008
     - ``PHASE_THRESHOLD``
     - RW
     - 0x0001_0000
     - 31:0 correlation threshold
   * - 0x0009
     - ``EXCITATION_THRESHOLD``
     - RW
     - 0x100
     - 19:0 excitation threshold
   * - 0x000A
     - ``REGULARIZATION``
     - RW
     - 0x400
     - 19:0 regularisation of the linear terms' matrix
   * - 0x000B
     - ``FIFO``
     - RO
     - 0
     - 3:0 start distance (3 whenever the read side is running), 7:4 present distance (2 to 4 while running), 8 running. The latency of the crossing is given in the specification (Feedback crossing).
   * - 0x000C
     - ``CAPTURE_COUNT``
     - RO
     - 0
     - 15:0 completed captures, wrapping
   * - 0x000D
     - ``IGNORED_TRIGGERS``
     - RO
     - 0
     - 15:0 ignored triggers, saturating at 0xFFFF
   * - 0x000E
     - ``LOG_POINTER``
     - RO
     - 0
     - 7:0 log entry that the next block will write
   * - 0x000F
     - ``PHASE``
     - RO
     - 0
     - 15:0 phase after the last block of the last completed capture (binary angle, 2^16 is a full turn), zero when none of its blocks was valid. Loaded at the edge after the one that raises the capture's ``coef_strobe``, as ``CAPTURE_COUNT`` is, and held through later captures, aborted ones included, until the next capture completes
   * - 0x0010
     - ``CAPTURE_CYCLES``
     - RO
     - 0
     - 15:0 cycles of the last completed capture
   * - 0x0020 to 0x0025
     - ``COEFFICIENT0`` to ``COEFFICIENT5``
     - RW
     - k = 0: 0x0000_4000, others 0
     - Coefficient k as on ``coef_data``. A write sets the coefficient to the written value with zero low-order bits. Refused during processing.
   * - 0x0100 to 0x01FF
     - ``LOG_PHASE``
     - RO
     - unknown
     - Phase log entry, see below
   * - 0x0200 to 0x02FF
     - ``LOG_POWER``
     - RO
     - unknown
     - Error power log entry: the block's sum of I^2 + Q^2 of the error, shifted right by 5

Coefficient saturation (version 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each LMS or RLS update of a coefficient adds the step to the coefficient's real
and imaginary parts as 26-bit sums and saturates each sum to 24 bits (the
specification, Estimation). ``STATUS.SATURATED`` is set by every such update
write in which the real sum, the imaginary sum or both lay outside the 24-bit
range (-2^23 to 2^23 - 1) and were clipped. A sum that lands exactly on a limit
is not clipped. A coefficient written over the ring never sets the bit, whatever
its value, and neither does ``RESET_COEFFICIENTS``.

The bit is set at the first ``core_clk`` edge after the edge at which the
clipped coefficient is written. A ring read of ``STATUS`` returns the value
that the register held just before the ``core_clk`` edge at which the core takes
the read, and a write of 1 clears the bit at the edge at which the core takes
the write. The first read that can return 1 is therefore one taken two
``core_clk`` cycles after the clipping write, and this latency is fixed.

The bit stays set until a core reset or a write of 1 to bit 11. ``DISARM``, an
abort and ``RESET_COEFFICIENTS`` leave it as it is. When ``DISARM`` aborts
processing in the cycle of a clipped update write, the bit is set if that write
took effect and stays clear otherwise, and once it is cleared by writing 1 it
stays clear until the next clipped write.

Phase log entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Phase after the block (binary angle)
   * - 16
     - The correlation was below ``PHASE_THRESHOLD``, so the phase was kept. A block whose excitation alone was below ``EXCITATION_THRESHOLD`` also keeps the phase, and shows only bit 17
   * - 17
     - The block updated no coefficient
   * - 23:18
     - Block number, 0 to 62
   * - 31:24
     - ``CAPTURE_COUNT`` bits 7:0 at the start of the capture

Where requests meet
-------------------

- A ring write and the sequencer on ``CONTROL``: a write of ``ARM`` while the
  block is not idle is ignored. ``DISARM`` wins over ``ARM`` in one write.
- A ring write of a coefficient, or of ``RESET_COEFFICIENTS``, during
  processing is refused (status ``0x02``) and changes nothing. Outside
  processing it takes effect before the status returns, and the next
  processing to start uses it. A write accepted while a capture is under way
  is therefore used by that capture's processing. ``coef_data`` does not
  change until the next strobe.
- A ring write of ``DELAY``, ``TAP0`` to ``TAP2``, ``STEP``,
  ``PHASE_THRESHOLD``, ``EXCITATION_THRESHOLD`` or ``REGULARIZATION`` is never
  refused and takes effect at once, also in a capture or in processing. A
  capture or processing under way then uses either value, or each for part of
  its samples. Software must therefore write these registers while the block
  is idle.
- A ring read of a log entry in the cycle in which the log writer writes it:
  the log writer goes first, and the read returns the newly written entry.
- A ring read of a coefficient during processing returns the value in use at
  that moment; no order with the updates is promised.
- A ring read of ``STATUS`` and a sticky event in the same cycle: the read
  returns the old value and the bit is set afterwards. A W1C write and a new
  event in the same cycle: the bit stays set. For ``SATURATED`` the event is
  the edge at which the bit is set, one cycle after the clipping write
  (version 2). ``OBS_RESET`` and ``FIFO_ERROR`` are set at every ``core_clk``
  edge from the third after ``obs_rst_n`` falls to the fourth after it rises,
  and a W1C write in that span leaves them set.
- Triggers: in the first ready cycle the trigger is accepted. A trigger in any
  earlier cycle after ``ARM``, or while a capture or processing is under way,
  is ignored and counted.
- Triggers and ``DISARM``: a trigger that the ``ref_`` port takes at the edge
  at which a ``DISARM`` takes effect is ignored and counted. A ``DISARM`` that
  takes effect at the edge that raises ``coef_strobe`` leaves that capture
  completed and stops a ``CONTINUOUS`` re-arm.
- Feedback crossing: an obs reset, or a present distance outside 2 to 4 after
  the start, sets ``FIFO_ERROR`` and, in the capture state, aborts the
  capture. The aborted capture returns the block to idle and sets
  ``STATUS.ABORTED``, as ``DISARM`` does, and does not re-arm with
  ``CONTINUOUS`` set. Processing is not affected, because its data is already
  in the banks, and an armed or ready block stays so. A core reset restarts
  the read side and returns ``STATUS`` to 0. After every restart of the
  crossing the feedback latency can differ by one beat from the last one, so
  ``DELAY`` must be found again.

Resets
------

Each reset is asserted and released asynchronously at its pin and takes effect
inside the block on edges of the clock of each domain that it resets. Edges
are counted from the change of the reset input, and a change inside the
setup window of the first edge can move every figure below by one edge.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Event
     - Rising edge of the domain's clock
   * - Registers of the domain take their reset values
     - third after the input falls, also behind the local gates (reset opens them), fourth for registers behind a region gate that was closed
   * - Internal reset ends
     - fourth after the input rises
   * - First access taken (ring byte, trigger, feedback beat)
     - fifth after the input rises. One at an earlier edge is dropped.

Banks behind the control group's local gates and the ``fb_`` port registers
are reset at the same edge as the ungated registers, because the reset itself
opens their gates. The held ring answer has no reset, so an answer taken just
before a core reset stays intact while the ring node reads it.

Until its registers take their reset values, a domain runs as in normal
operation. A ring byte, reference beat or feedback beat at the first two edges
after the input falls is taken, a ``coef_strobe`` in those cycles carries a
complete coefficient set, and ``ring_out`` carries the bytes then due. Their
effects are then cleared by the reset like any other state. While a domain's
logic is in reset, its ports take nothing and no other domain starts a
transfer into it: the core's request synchroniser is held clear, the ring
node raises no request while it sees the core reset, and the read side of the
feedback crossing is held stopped.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 40 ns
     - Returns every core register to its reset value, including the coefficients, the capture count and the log pointer (the log banks keep their contents). The feedback crossing's write side is flushed. The ring node answers frames for this node with status ``0x04`` and withdraws a raised request. ``coef_strobe`` and ``coef_data`` are 0 from the edge in the table above until the first strobe after the reset. Their registers are in the solver region, so this is the fourth edge when the solver gate was closed (between captures, outside a coefficient write).
   * - ``obs_rst_n``
     - 4 ns
     - Flushes the crossing's write pointer and the feedback port registers. The core side restarts its read side, sets ``STATUS.OBS_RESET`` and ``STATUS.FIFO_ERROR``, and aborts a capture in progress. The core sees the reset until the fourth ``core_clk`` edge after ``obs_rst_n`` rises. A capture whose trigger the ``ref_`` port takes at the first or second edge after the rise is therefore still aborted by it, and one whose trigger is taken at the third edge or later is not.
   * - ``ring_rst_n``
     - 40 ns
     - Resets the ring node. ``ring_out_valid`` is 0 from the edge in the table above until bytes taken after the reset leave, and bytes that arrive during the reset are dropped. A raised request is withdrawn; the core finishes or abandons the access without a second one. Core state is kept.

Each minimum length covers what the reset must clear in the other domains:

- ``core_rst_n``: the ring node withdraws a raised request by the fourth
  ``ring_clk`` edge after the input falls (at most 40 ns), before the core's
  request synchroniser leaves reset at the fourth ``core_clk`` edge after the
  input rises. The core's own internal reset lasts at least two edges, which
  opens every region gate and then resets the regions behind it.
- ``obs_rst_n``: the write pointer is flushed by the third ``obs_clk`` edge
  after the input falls and reaches the core synchroniser one period later,
  which must be before the second ``core_clk`` edge after the input rises, so
  that the read side restarts from the flushed pointer. This needs more than
  three periods (2.82 ns).
- ``ring_rst_n``: the request falls by the fourth ``ring_clk`` edge after the
  input falls. The core then finishes or abandons its access and lowers its
  acknowledge within 12 ``core_clk`` cycles, before the ring node's
  acknowledge synchroniser leaves reset, so that the first frame after the
  reset finds the handshake idle.

After a core reset, a frame for this node is answered when its last byte is
taken at the fifth ``ring_clk`` edge after ``core_rst_n`` rises or later, and
earlier frames leave with status ``0x04``. After a core reset the feedback
write side counts its edges from the rise of ``core_rst_n`` as for its own
reset. ``obs_rst_n`` must be released only once ``obs_clk`` is stable.
