Specification
=============

The predistortion observer captures 2,048 reference samples from the
actuator and 2,048 feedback samples from the observation ADC, then estimates
the six memory-polynomial coefficients of the transmitter's predistorter. The
observation LO is independent of the transmitter's, so the feedback carries a
common phase error. The observer estimates it block by block and removes it
before the solver uses the error. One observer serves one transmit chain and
the radio holds four copies of the same layout, so nothing that differs
between copies is a parameter (the node address is a strap).

Ports, registers, the ring protocol and reset behaviour are in the interface
page. This page gives the arithmetic, the timing of the estimation loop, the
internal structure, clocks, floorplan and budgets. The reference model
(``model/observer.py``) implements the arithmetic below bit for bit and is
the tie-breaker when the text is unclear.

Operation
---------

Software arms a capture over the ring. After the ready count, the first
reference beat with ``ref_trigger`` starts the capture, which writes 512 beats
of each stream into sixteen 256x32 capture banks. The engine then reads the
samples back one at a time, aligns the feedback, forms the basis terms and the
model output, and every 32 samples the solver updates the coefficients and
the phase estimate. The log unit stores one phase word and one error power
word per block. At the end the coefficients leave on ``coef_data`` with a
one-cycle ``coef_strobe``.

Capture banks
~~~~~~~~~~~~~

Bank (stream, lane, half) holds, at word w, sample ``1024*half + 4*w + lane``
of its stream. Each beat therefore writes four banks of each stream, and the
256-bit write data (128 bits of each stream) reaches all sixteen. Bank number
``lane + 4*half`` is used below, 0 to 7 in each stream.

Feedback alignment
~~~~~~~~~~~~~~~~~~

With D the integer delay register, the capture skips ``floor(D/4)`` feedback
beats, so captured feedback sample m is feedback sample ``m + 4*floor(D/4)``
after the trigger. The residual ``r = D mod 4`` and the three-tap fractional
delay are applied by the engine. Sample n of the aligned feedback uses
captured feedback samples ``n+r-1``, ``n+r`` and ``n+r+1``.

Processed samples and blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine processes samples n = 4 to 2,019 as 63 blocks of 32 samples
(block b holds n = 4+32b to 35+32b). Sample 3 is computed only as the previous
sample of sample 4. The engine streams n = 1 to 2,019 and reads, for each n,
reference sample n (not needed for n < 4) and captured feedback sample
``n+r+1``, so the feedback index runs from 2 to 2,023 and never leaves the
capture, whatever D is. An RTL assertion checks that every feedback read lies
in 0 to 2,047. A capture writes 63 log entries.

Number formats
--------------

All values are two's complement. Shifts right are arithmetic (floor).
``sat_w`` clamps to a signed w-bit range.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Samples, basis terms, model output, error
     - 16-bit I and Q, 15 fractional bits
   * - Fractional delay taps h0, h1, h2
     - 16-bit, 14 fractional bits
   * - Coefficient registers c
     - 24-bit I and Q, 22 fractional bits, saturating
   * - Coefficients in use and on ``coef_data``
     - ``c >> 8``: 16-bit, 14 fractional bits
   * - Phase
     - 16-bit binary angle, 2^16 is a full turn
   * - Products of the shared multipliers
     - full precision, 33 bits for a complex product of 16-bit operands

Estimation
----------

Per sample
~~~~~~~~~~

For each processed sample n, with f the captured feedback and ``ref`` the
captured reference:

#. Aligned feedback ``x = sat_16((h0 f[n+r-1] + h1 f[n+r] + h2 f[n+r+1]) >> 14)``,
   for I and Q separately.
#. Basis: ``m2 = min((xI^2 + xQ^2) >> 15, 32767)``, ``m4 = (m2 m2) >> 15``,
   ``x3 = (x m2) >> 15`` and ``x5 = (x m4) >> 15`` for I and Q separately.
   The basis vector is ``phi = [x(n), x3(n), x5(n), x(n-1), x3(n-1), x5(n-1)]``.
#. Model output ``y = sat_16((sum over k of c_k phi_k) >> 14)``, with the
   16-bit coefficients in use and full-precision complex products.
#. Rotated reference ``u = rotate(ref(n), theta)`` with the phase in use
   (CORDIC below).
#. Error ``e = sat_16(u - y)`` for I and Q separately.
#. Block sums, at full precision: gradient ``G_k += e conj(phi_k)`` for all
   six k; error power ``E += eI^2 + eQ^2``; correlation ``C += x(n) conj(ref(n))``;
   excitation ``R00 += m2(n)`` and ``R11 += m2(n-1)``; cross term
   ``R01 += (x(n) conj(x(n-1))) >> 15``, the shift applied to I and Q of each
   product before the sum.

The twelve products of each sample (six for y, six for G) use the shared
complex multipliers, S = 12 / ``MULTIPLIER_COUNT`` cycles per sample. The
correlation, the cross term, the error power, the basis and the fractional
delay have multipliers of their own.

Per block
~~~~~~~~~

At the end of block b:

#. ``low_correlation = (max(|CI|, |CQ|) >> 6) < PHASE_THRESHOLD`` and
   ``low_excitation = R00 < EXCITATION_THRESHOLD``. The block is valid if
   neither holds.
#. If valid, the new phase is ``vector(C)`` (CORDIC below). Otherwise the
   phase is kept.
#. The block updates the coefficients if it is valid and an earlier block
   of this capture, no later than block b-2, was valid. The phase of a block
   is in use from sample A of the next block, so every sample of an updating
   block has then been rotated by a phase estimated in this capture. Block 0
   therefore only estimates the phase (the LO has moved by an arbitrary angle
   since the last capture, and the phase in use starts at zero), block 1
   updates nothing, and block 2 is normally the first updating block. After
   a silent block 0 it is block 3.
#. If valid, the inverse matrix P is computed from this block's own R00, R11
   and R01 (below). These sums depend only on x, so they are complete long
   before the gradients.
#. LMS, for k = 1, 2, 4 and 5: ``c_k = sat_24(c_k + (G_k >> LMS_SHIFT))``,
   I and Q separately, in one cycle per coefficient.
#. RLS, for the linear coefficients k = 0 and 3, with the P of this block.
   With ``g0 = G_0 >> 14`` and ``g3 = G_3 >> 14``:
   ``d0 = p00 g0 + p01 g3`` and ``d3 = p10 g0 + p11 g3`` (complex), then
   ``c = sat_24(c + (d >> (10 + RLS_SHIFT)))``.
#. The log writer stores the phase word and ``E >> 5`` (interface page,
   Registers).

The matrix is computed, with ``delta`` the ``REGULARIZATION`` register, as
``a = R00 + delta``, ``d = R11 + delta``,
``det = max(a d - (R01I^2 + R01Q^2), 1)``, ``s = bitlength(det) - 1``,
``n = (det << 15) >> s``, ``rcp = floor(2^31 / n)``,
``p00 = ((d rcp) << 15) >> (s + t)``, ``p11 = ((a rcp) << 15) >> (s + t)``,
``p01 = (((-R01I rcp) << 15) >> (s + t), ((R01Q rcp) << 15) >> (s + t))``
and ``p10 = conj(p01)``, where t is the smallest shift from 0 up for which
all four entries lie in the 18-bit range -131,072 to 131,071. The divisor n
lies in 2^15 to 2^16 - 1 and rcp in 2^15 + 1 to 2^16, so the reciprocal has 17
bits whatever the size of det. With t = 0, P is the regularised inverse of
the linear terms' correlation matrix ``[[R00, conj(R01)], [R01, R11]]``,
scaled so that the step with ``RLS_SHIFT`` = 0 is a block Newton step. A
larger t divides all four entries by the same power of two, so P stays a
positive multiple of that inverse. It is positive definite, apart from the
rounding of its entries, whenever ``a d`` exceeds ``R01I^2 + R01Q^2``. The
step then lowers the block's error and is at most a block Newton step, so it
does not overshoot. Because P and the gradient come from the same block, a
block with more energy than the one before gets a proportionally smaller
matrix.

Coefficients at reset, and after ``RESET_COEFFICIENTS``, are c0 = 1.0 and all
others zero. The phase in use is zero at the start of each capture.

CORDIC
~~~~~~

One pipelined CORDIC serves both operations: a rotation for every sample (one
issue slot in every S cycles) and a vectoring once per block. It runs 16
iterations with two guard bits. The angle table is
``atan_i = round(atan(2^-i) / (2 pi) * 2^18)`` for i = 0 to 15 (units of
2^-18 turn).

Rotation of ``(I, Q)`` by theta: if bits 15:14 of theta are 01 or 10, negate
I and Q and subtract 0x8000 from theta. Take theta as signed, ``z = theta << 2``,
``X = I << 2``, ``Y = Q << 2``. For each i: if ``z >= 0``, ``X, Y, z = X - (Y >> i),
Y + (X >> i), z - atan_i``, else ``X + (Y >> i), Y - (X >> i), z + atan_i``.
The result is ``sat_16((X * 39797) >> 18)`` and the same for Y, which
compensates the CORDIC gain of 1.6468.

Vectoring of a block sum C: shift both parts right by the smallest s for which
both fit in 16 signed bits, giving (a, b). If a is negative, negate both and
start with ``z = 2^17``, else ``z = 0``. ``X = a << 2``, ``Y = b << 2``. For
each i: if ``Y >= 0``, ``X, Y, z = X + (Y >> i), Y - (X >> i), z + atan_i``,
else ``X - (Y >> i), Y + (X >> i), z - atan_i``. The angle is
``((z + 2) >> 2) mod 2^16``.

The pipeline has eight stages of two iterations each. The direction of a
stage's first iteration is registered with the stage's input, and its second
iteration is computed for both directions and selected by the sign that the
first one gives, so that a stage holds two carry-propagate adds and one
select. Every add is a prefix adder whose carry levels synthesis keeps.
The results and the latencies are those of a plain two-iteration stage.

Estimation loop
---------------

The engine never stalls. When block b ends, the samples of block b+1 that are
already in flight keep the older phase and coefficients. From sample A of
block b+1 on, both the new phase and the new coefficients apply, where

.. list-table::
   :header-rows: 1

   * - ``MULTIPLIER_COUNT``
     - S
     - Switch sample A
     - Read of sample A after the last read of block b
   * - 2
     - 6
     - 3
     - 24 cycles
   * - 3
     - 4
     - 5
     - 24 cycles
   * - 4
     - 3
     - 7
     - 24 cycles

(A = 24/S - 1.) Sample A's rotation and its first model product must issue
within 8 cycles of its read, so the new values are in use at most 32 cycles
after the read strobe of block b's last sample, which leaves 4 cycles of the
36-cycle limit for later pipelining. An RTL assertion checks in every run that
the new phase and coefficients are complete before they are switched in, and
that the switch happens at most 32 cycles after the last read of the block.
After the last block the coefficients are driven on ``coef_data`` with
``coef_strobe`` at most 36 cycles after the last read.

An abort empties the engine at the edge at which it is taken, while the
engine gate is still open for that edge. The sample tags, the valid and
vectoring flags of the CORDIC's stages, the multipliers' issue flags and the
scheduler's tag copies are cleared, so no rotation, vectoring or product of
the aborted capture is left to finish when the next processing opens the
gate. The correlator's block flags (valid and updating), the block count and
the phase estimate are cleared by the next ``start``. Every capture therefore
starts from phase zero, whatever cycle an earlier abort fell in.

The solver's schedule is the same at every ``MULTIPLIER_COUNT``. Cycles are
counted from the read strobe of block b's last sample (cycle 0). The matrix
and the gain step share six multipliers of 24 by 18 bits, and each cycle
holds at most one partial-product reduction or one carry-propagate add.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Matrix and gain step
   * - 8
     - a, d and R01 registered
   * - 9 to 11
     - Determinant: six partial products (d and R01 split at bit 17), reduction, add. Length L of the longest of a, d, abs(R01I) and abs(R01Q) in cycle 9
   * - 12 to 13
     - Clamp, leading one, normalised divisor n. The two candidates for the shift of P, ``max(s, L + 13)`` and ``max(s, L + 14)``
   * - 14 to 20
     - Reciprocal: odd multiples of n, then six radix-8 digits
   * - 21 to 23
     - Four products with rcp, add, one shift for all four entries of P. The longest product's magnitude (a negative product's complement) is L + 15 or L + 16 bits long, so bit L + 15 of any of the four picks the larger candidate
   * - 24 to 27
     - Gain step: d0 issued in cycle 24 and d3 in 25, then reduction, add, shift
   * - 28, 29
     - c0 and c3 accumulated and saturated

The update decision of the block is registered in cycle 10, and the LMS
updates of coefficients 1, 2, 4 and 5 are written in cycles 25 to 28.
Every coefficient is therefore complete by cycle 30, before the switch
check in cycle 31 (the read of sample A, 24 cycles after cycle 0, plus the 7
cycles to its first model product).

Internal structure
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Module
     - Region
     - Contents
   * - ``dpd_observer``
     - top
     - Port registers, clock muxes, region gates, reset synchronisers, wiring
   * - ``fb_crossing``
     - obs and control
     - Eight-entry phase-compensation FIFO from ``obs_clk`` to ``core_clk``
   * - ``capture_control``
     - capture
     - Trigger, beat counters, feedback skip, write addresses
   * - ``capture_memory``
     - capture
     - The 16 capture banks and the engine's read multiplexers
   * - ``estimation_engine``
     - engine, solver, log
     - Groups the engine, solver and log units below
   * - ``sample_reader``
     - engine
     - Sample index, bank reads, feedback window registers
   * - ``fractional_delay``
     - engine
     - Three-tap filter giving x
   * - ``basis_generator``
     - engine
     - m2, m4, x3, x5 and the previous sample's terms
   * - ``complex_multiplier``
     - engine
     - One shared complex multiplier (``MULTIPLIER_COUNT`` instances)
   * - ``product_scheduler``
     - engine
     - Operand selection for the shared multipliers, model sum, error, gradient sums
   * - ``correlator``
     - engine
     - C, R00, R11, R01, E, thresholds
   * - ``cordic``
     - engine
     - Pipelined rotation and vectoring
   * - ``partial_products``, ``carry_save_tree``, ``prefix_adder``
     - in their users
     - Multiplier partial products, carry-save reduction, Kogge-Stone adder with kept carry levels
   * - ``lms_update``
     - solver
     - LMS accumulate and saturate of coefficients 1, 2, 4, 5
   * - ``rls_update``
     - solver
     - Update decision, matrix of the block and gain step on six shared multipliers
   * - ``reciprocal``
     - solver
     - Radix-8 divider of 2^31, one registered digit a cycle
   * - ``coefficient_bank``
     - solver
     - Coefficient registers, ``coef_`` output registers
   * - ``log_writer``
     - log
     - Log pointer, two log bank wrappers, ring read port
   * - ``sequencer``
     - control
     - States, ready count, gate enables, capture cycle counter, the completed capture's phase
   * - ``register_file``
     - control
     - Registers, core side of the ring handshake
   * - ``ring_node``
     - ``ring_clk``
     - Frame decode, fixed-latency delay line, ring side of the handshake
   * - ``sram_bank``, ``clock_gate``, ``clock_mux``, ``synchronizer``, ``reset_synchronizer``
     - wrappers
     - The only modules that name kit cells or macros

Engine schedule
~~~~~~~~~~~~~~~

The engine works to fixed offsets from each sample's read strobe, which is
cycle 0. The table gives the first cycle in which each result is held in a
register. The offsets are the same at every multiplier count except for the
gradient sums, whose products take the free multiplier slots.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Result
     - Cycle
   * - Read data
     - 2
   * - Newest tap product, carry-save
     - 3
   * - Aligned feedback x
     - 4
   * - m2
     - 6
   * - x3 and m4
     - 8
   * - x5 and the term bank
     - 10
   * - Model products (issued in cycles 8, 9 and 10)
     - 11 to 13
   * - Model sum
     - 14
   * - Model output y
     - 15
   * - Rotated reference u (issued in cycle 2)
     - 13
   * - Error e
     - 16
   * - Gradient sums complete
     - 21 to 23 (2 multipliers), 20 to 23 (3), 20 to 22 (4)
   * - Correlation sum
     - 7
   * - Error power sum
     - 21
   * - Block thresholds, after a block's last sample
     - 10
   * - Vectoring issued, after a block's last sample
     - 9
   * - Block phase, after a block's last sample
     - 19
   * - Log entry written
     - 21

Counted from the read strobe of a block's last sample, the phase in use is
loaded in cycle 25 and the coefficients in use in cycle 31, one cycle before
sample A issues its first model product. The block phase is therefore ready 6
cycles early.

``estimation_engine`` ports:

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``engine_clk``, ``solver_clk``, ``log_clk``
     - in
     - 1
     - Gated region clocks
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high (core reset)
   * - ``start``
     - in
     - 1
     - One-cycle pulse that starts processing (engine clock running)
   * - ``abort``
     - in
     - 1
     - Stops processing at once, no strobe, no further updates, and clears every sample and block in flight
   * - ``busy``
     - out
     - 1
     - High from ``start`` to ``done``
   * - ``done``
     - out
     - 1
     - One-cycle pulse, the cycle of ``coef_strobe``
   * - ``first_read``
     - out
     - 1
     - One-cycle pulse with the engine's first read strobe
   * - ``delay_residual``
     - in
     - 2
     - D mod 4
   * - ``tap0``, ``tap1``, ``tap2``
     - in
     - 16
     - Fractional delay taps
   * - ``lms_shift``, ``rls_shift``
     - in
     - 5, 3
     - Step shifts
   * - ``phase_threshold``, ``excitation_threshold``, ``regularization``
     - in
     - 32, 20, 20
     - Block thresholds and regularisation
   * - ``capture_index``
     - in
     - 8
     - ``CAPTURE_COUNT`` bits 7:0 for the log words
   * - ``coefficient_write``, ``coefficient_index``, ``coefficient_data``
     - in
     - 1, 3, 32
     - Ring write of one coefficient (solver clock running)
   * - ``coefficient_reset``
     - in
     - 1
     - Restore the reset coefficients (solver clock running)
   * - ``coefficients``
     - out
     - 192
     - Coefficients in use, bus layout as ``coef_data``
   * - ``coef_strobe``, ``coef_data``
     - out
     - 1, 192
     - Output registers, driven to the ports
   * - ``phase``
     - out
     - 16
     - Phase of the last valid block
   * - ``ref_read``, ``ref_bank``, ``ref_address``
     - out
     - 1, 3, 8
     - Reference read strobe, bank, word
   * - ``fb_read``, ``fb_bank``, ``fb_address``
     - out
     - 1, 3, 8
     - Feedback read strobe, bank, word
   * - ``ref_data``, ``fb_data``
     - in
     - 32, 32
     - Read data, valid in the cycle after the strobe
   * - ``log_read``, ``log_address``
     - in
     - 1, 9
     - Ring read of a log entry (bit 8 selects the power bank), log clock running
   * - ``log_ready``, ``log_data``
     - out
     - 1, 32
     - Read answered, within 4 cycles of ``log_read``
   * - ``log_pointer``
     - out
     - 8
     - Next log entry

Clocks and gates
----------------

``core_clk`` enters mid-south through a clock mux that selects ``scan_clk``
when ``scan_mode`` is 1. A trunk carries it to five taps. Four taps hold one
integrated clock gate each, for the capture, engine, solver and log regions,
with ``scan_en`` as test enable. The fifth tap is ungated and feeds the
control group (sequencer, register file, ``ref_`` port registers, crossing
read side, gate enable registers), with local gates on its banks below. The ``coef_`` output registers belong to the
solver region. Each gate's enable comes straight from a register
beside the gate, clocked by the control group's clock and loaded one cycle
before the region needs its clock. The gate enable registers reset to open, so
that synchronous resets reach every region, and the sequencer closes the gates
after the reset ends.

.. list-table::
   :header-rows: 1

   * - Region gate
     - Open
   * - capture
     - From ``ARM`` to the end of processing (the engine reads the capture banks)
   * - engine
     - From the end of the capture to ``coef_strobe``
   * - solver
     - From the end of the capture to ``coef_strobe``, and for a coefficient write over the ring
   * - log
     - From the end of the capture to ``coef_strobe``, and for a log read over the ring

Banks of the control group that hold unless loaded sit behind local gates
below the control tap, so that their clock pins stop between loads. Each local
gate is an integrated clock gate with ``scan_en`` as test enable, and its
enable is the bank's load, or its domain's reset where the bank has one, so
that a synchronous reset still reaches the bank. Pulse registers, sticky
status bits, counters, state machines and the ``ref_trigger`` port register
stay on the ungated clock.

.. list-table::
   :header-rows: 1

   * - Local gate
     - Bank
     - Enable
   * - ``u_ref_port_gate``
     - ``ref_valid`` and ``ref_data`` port registers
     - capture armed (arming to the end of the capture), or core reset
   * - ``u_fb_crossing.u_read_data_gate``
     - crossing read data (128 bits)
     - a read while a capture is armed
   * - ``u_register_file.u_settings_gate``
     - ``DELAY``, ``TAP0`` to ``TAP2``, ``STEP``, thresholds, ``REGULARIZATION``
     - a register write, or core reset
   * - ``u_register_file.u_access_gate``
     - access fields and the answer being built
     - a new request or an access in progress, or core reset
   * - ``u_register_file.u_answer_gate``
     - held ring answer (no reset)
     - the answer cycle
   * - ``u_fb_port_gate`` (``obs_clk``)
     - ``fb_valid`` and ``fb_data`` port registers
     - the storage gate's synchronised request, one cycle ahead of the storage gate, or feedback reset

``obs_clk`` has its own mux and a gate for the crossing's storage, open while
a capture is armed or running. The ``fb_`` port registers feed only the
storage, so their gate opens one ``obs_clk`` cycle ahead of the storage gate
and closes with it, and the first entry written after the storage gate opens
holds a fresh beat. The crossing's pointers stay on the ungated clock, which
keeps the crossing latency and the slip check while nothing is armed.
``ring_clk`` has its own mux.

Feedback crossing
~~~~~~~~~~~~~~~~~

The crossing is mesochronous (*Low Latency Synchronization Scheme Using Prediction and Avoidance of Synchronization Failure in Heterochronous Clock Domains*, section I and Table 1). The write side stores every
``obs_clk`` beat, valid or not, into one of eight entries and advances a 4-bit
Gray-coded pointer, which is synchronised into ``core_clk`` by two stages. The
pointers run from reset. The distance d is the synchronised write pointer
minus the read pointer, in the cycle before the read side registers the entry
at its read pointer.

The read side waits until d reaches the start distance of 3, records it, and
from then reads one entry every cycle. It accepts d from 2 to 4. Any other
distance, or an obs reset, sets ``FIFO_ERROR``, aborts a capture in progress
and restarts the read side, which waits for d to reach 3 again. A core reset
restarts the read side and returns ``STATUS`` to 0. An
RTL assertion checks, against the write side's own pointer, that every entry
read has been written and not yet overwritten.

The synchroniser can take a pointer change that falls in its window at either
of two ``core_clk`` edges, so d can read one more or one less from one cycle to
the next while the data read stays the same. A slow drift of ``obs_clk``
across a ``core_clk`` edge moves d by one for good. Both are accepted. With T
the period and w the synchroniser's window plus the skew between the pointer
and storage clocks, the entry read at distance d was written at least
(d + 1)T - w before the edge that registers it, and its slot is written again
at least (6 - d)T - w after that edge. The FIFO data path is given one period
(Timing budgets) and its hold is not timed, so d from 1 to 5 is safe:

.. list-table::
   :header-rows: 1

   * - d
     - Entry written before the read edge
     - Slot written again after the read edge
     - Safe
   * - 0
     - T - w
     - 6T - w
     - no, less than the one period of the data path
   * - 1
     - 2T - w
     - 5T - w
     - yes
   * - 2 to 4 (accepted)
     - 3T - w to 5T - w
     - 4T - w to 2T - w
     - yes, with a spare period at either end
   * - 5
     - 6T - w
     - T - w
     - yes
   * - 6
     - 7T - w
     - -w
     - no, the slot can change at the read edge

A beat taken by the ``fb_`` port register at an ``obs_clk`` edge is written at
the next ``obs_clk`` edge. With C the ``core_clk`` edge at which the first
synchroniser stage takes the new write pointer, the beat leaves the crossing
(``read_valid`` and ``read_data`` loaded) at edge C + d + 1, and the capture
counts it in the cycle after that edge. This latency is fixed from the start
until the next restart. At the start distance, with the write edge clear of
the synchroniser's window, the beat leaves at the fourth ``core_clk`` edge
after C, which is the fifth or sixth ``core_clk`` edge after the ``obs_clk``
edge at which the port register took it. When the write edges fall in the
window, the start can be made on either of two neighbouring edges, so after a
restart the latency can differ by one cycle (four samples) while the start
distance reads 3 every time. A single missing or extra ``obs_clk`` pulse moves
d by one inside the accepted range and shifts the feedback by one beat, also
without status. ``DELAY`` must therefore be found again after every restart.

Resets
~~~~~~

Each domain has its own reset synchroniser (asynchronous assertion, release
after two clock edges), and so do the core reset as seen by the ``obs_clk`` and
``ring_clk`` domains and the obs reset as seen by ``core_clk``. The output of
every reset synchroniser passes two ordinary flops of the same clock, and only
their output drives the synchronous resets and the clears of the synchroniser
stages. Both edges of every internal reset therefore fall on a clock edge and
are timed, so that every register, including the ``coef_`` outputs and the gate
enable registers, takes its reset in the same cycle. Synchroniser and reset
synchroniser stages are the only flops with an asynchronous clear, because no
ASAP7 scan flop has one. The two added flops are scan flops. The timing at the
ports and what a reset of each domain alone does are given in the interface
page (Resets).

Ring handshake
~~~~~~~~~~~~~~

The ring node and the register file use a four-phase request and acknowledge
with held data. The ring side raises ``request`` with the address, direction
and write data held, the core answers with ``acknowledge`` and held read data
and status, the ring side lowers ``request`` once it has the answer, and the
core lowers ``acknowledge``. Both signals cross through two-stage
synchronisers. A reset of either side returns only its own signal to zero, and
no edge that the other side could take for a new transfer is made: the ring
side raises no request while it sees the core in reset (through a reset
synchroniser of ``core_rst_n`` in the ring domain), and withdraws a raised one
when the core reset appears.

Test
----

Sixteen scan chains of about equal length are stitched by placement, each
within one clock domain. In ``func`` mode ``scan_mode`` and ``scan_en`` are 0.
In ``shift`` mode both are 1 and every register runs on ``scan_clk``.
Synchroniser and reset synchroniser stages stay out of the chains.

Size
----

The first plan estimated about 50,000 cells. With ``MULTIPLIER_COUNT`` at 2
synthesis gives 101,126 cells (18,639 um2 with the eighteen banks, 12,319 um2
of standard cells), so the planned size is 101,000 cells. The function is the
same as planned, and the RLS solver and the CORDIC alone hold 41,000 cells.
The table below gives each unit as synthesis maps it (run 9),
before the units are flattened and before tie cells and buffers are added.
Flip-flops include the latches and clock gates.

.. generated by scripts/unit_breakdown.py from the synthesis unit report

.. list-table::
   :header-rows: 1

   * - Unit (instance)
     - Cells
     - Flip-flops and gates
     - Area (um2)
   * - ``u_capture_memory``
     - 1,454
     - 282
     - 5,686.3 (16 macros)
   * - ``u_estimation_engine.u_rls_update``
     - 22,285
     - 1,538
     - 2,793.1
   * - ``u_estimation_engine.u_cordic``
     - 18,970
     - 743
     - 2,044.9
   * - ``u_estimation_engine.u_product_scheduler``
     - 8,817
     - 1,089
     - 1,123.6
   * - ``u_estimation_engine.u_basis_generator``
     - 6,896
     - 476
     - 869.4
   * - ``u_estimation_engine.u_log_writer``
     - 350
     - 61
     - 729.5 (2 macros)
   * - ``u_estimation_engine.g_multiplier[1].u_complex_multiplier``
     - 5,342
     - 373
     - 699.0
   * - ``u_estimation_engine.g_multiplier[0].u_complex_multiplier``
     - 5,342
     - 373
     - 699.0
   * - ``u_fb_crossing``
     - 4,808
     - 1,193
     - 683.8
   * - ``u_estimation_engine.u_correlator.u_multiplier``
     - 5,196
     - 307
     - 661.5
   * - ``u_estimation_engine.u_fractional_delay``
     - 4,520
     - 439
     - 585.6
   * - ``u_estimation_engine.u_correlator``
     - 3,860
     - 338
     - 457.0
   * - ``u_estimation_engine.u_lms_update``
     - 3,194
     - 362
     - 370.2
   * - ``u_estimation_engine.u_coefficient_bank``
     - 3,004
     - 481
     - 360.3
   * - ``u_register_file``
     - 1,634
     - 265
     - 202.4
   * - ``u_estimation_engine.u_rls_update.u_reciprocal``
     - 1,328
     - 101
     - 165.6
   * - ``(top level)``
     - 1,155
     - 291
     - 150.5
   * - ``u_ring_node``
     - 963
     - 275
     - 143.6
   * - ``u_estimation_engine.u_sample_reader``
     - 990
     - 268
     - 131.0
   * - ``u_sequencer``
     - 394
     - 79
     - 49.7
   * - ``u_capture_control``
     - 166
     - 29
     - 20.3
   * - ``u_estimation_engine``
     - 8
     - 1
     - 0.8
   * - Total
     - 100,676
     - 9,364
     - 18,627.0

Floorplan and power
-------------------

The floorplan (outline, notch, macro rows, pins) and the power grid are
derived in the floorplan page. The outline is frozen at 205.2 by 205.2 um
with an 82.08 by 71.28 um notch. The standard-cell power while idle (no
capture armed, all four gates and the crossing storage closed) must be at most
15% of the power during processing, measured over the testbench's idle and
sustained windows at SS (0.63 V, 100 C), where the requirement sets its
targets, and at the typical corner.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and a
further 10% on the SRAMs, whose only Liberty view is typical, with 30 ps setup
and 10 ps hold uncertainty. Every SRAM figure is therefore an estimate.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - ``ref_`` inputs
     - 380 ps input delay, against ``core_clk``
   * - ``coef_`` outputs
     - 420 ps output delay, against ``core_clk``
   * - ``fb_`` inputs
     - 470 ps input delay, against ``obs_clk``
   * - ``ring_`` ports
     - 4.5 ns, against ``ring_clk``
   * - Crossings
     - ``set_max_delay -ignore_clock_latency`` of one destination period, hold not timed
   * - ``core_clk`` insertion delay
     - at most 350 ps at every flop and macro pin, skew within 80 ps
   * - Regional gates
     - clock arrivals within 25 ps of each other

Version 2: saturation ECO
-------------------------

Version 2 adds ``STATUS.SATURATED`` and reads version 2 in
``IDENTIFICATION`` (interface page, Coefficient saturation). It is made as an
ECO on release 1.0's final database, so release 1.0's RTL, constraints and
stage scripts stay as they are. The RTL change is ``eco/rtl.patch``, and the
database is patched at net level (flow page, Saturation ECO). No adder is
copied: each saturator already decides, for each part, whether the 26-bit sum
lies above or below the 24-bit range, and those selects are tapped.

Each part of each update has two detect registers, for the select above the
range and the one below it, and each update has a ``write_taken`` register
that copies its write enable. All ten run on ``solver_clk`` beside the update
and take their select in the cycle of the coefficient write. In the next
cycle the register file sets ``saturated_sticky`` when ``write_taken`` and any
select of that update are 1, and ``solver_edge`` is 1. ``solver_edge`` is a
copy of the solver gate's enable on the ungated control clock, so it is 1
exactly in the cycle after a delivered solver edge. After a ``DISARM`` closes
the gate, the detect registers keep their last values, and ``solver_edge``
keeps them from setting the bit again.

.. list-table::
   :header-rows: 1
   :widths: 38 16 24 22

   * - New register
     - Region
     - Leaf
     - Next state
   * - ``u_lms_update.clipped_real_high``, ``clipped_real_low``, ``clipped_imag_high``, ``clipped_imag_low``
     - solver
     - ``clknet_leaf_33_solver_clk``
     - the LMS saturators' selects
   * - ``u_lms_update.write_taken``
     - solver
     - ``clknet_leaf_33_solver_clk``
     - ``lms_write``
   * - ``u_rls_update.clipped_real_high``, ``clipped_real_low``, ``clipped_imag_high``, ``clipped_imag_low``
     - solver
     - ``clknet_leaf_53_solver_clk``
     - the RLS saturators' selects
   * - ``u_rls_update.write_taken``
     - solver
     - ``clknet_leaf_53_solver_clk``
     - ``rls_write``
   * - ``u_register_file.solver_edge``
     - control
     - ``clknet_4_3__leaf_control_clk``
     - ``solver_gate_enable``
   * - ``u_register_file.saturated_sticky``
     - control
     - ``clknet_4_3__leaf_control_clk``
     - set, kept, cleared as the interface page states

The selects are found by function in release 1.0's netlist. Each is a net
with two buffered copies, and the copy whose worst path has the most setup
slack is tapped. The selects below the range are inverted nets there, so
each passes an inverter before its register. The other 17 cells are RVT: two
AND4 and two NOR2 for the qualification of each update, four NOR2 and an OA21
for the sticky bit, and, in the read multiplexer, a tie cell that removes the
address decode from ``IDENTIFICATION`` bit 8's term, an OR2 that adds it to
bit 9's, and an OR3 and AND2 that add the sticky bit to ``STATUS`` bit 11's.
Every new register is a scan flop on ``scan_en``, stitched into the chain
right after ``u_lms_update.step_real[0]``, ``u_rls_update.step_real[0]`` or
``u_register_file.aborted_sticky``, which share its gate and leaf, so the
chains keep their regions and lockup latches and grow by five, five and two
flops.

The new registers add leakage and, on the control clock, the clock power of
two flops in every cycle. The ten solver-region registers are clocked only
while the solver gate is open, which is never in the idle window. Run 13
measured 6.0 uW more idle power at SS than release 1.0 (4.320 mW against
4.314 mW), of the 46 uW left under 15%, and a ratio of 14.8478%. The slack of
every tapped and new path, before and after, is given in the run record of
the saturation ECO.

Release 1.2: power recovery
---------------------------

Release 1.2 is version 2 built again through the whole flow for lower
leakage. Its function, registers, ports, pins, outline, floorplan, clock
trunk and regional gates are version 2's, and ``IDENTIFICATION`` still reads
``0x4450_0202``. The figures below are its own targets, measured by the
power-ratio script on the routed, extracted netlist over the testbench's idle
and full-load windows. Every other target of this specification holds as in
release 1.1, with the same margins: 30 ps setup and 10 ps hold uncertainty,
5% OCV, the flow's 5 ps hold margin at FF in both modes, at most 350 ps of
insertion, 80 ps of skew, 25 ps between the gates, at most 32% SLVT and
54% starting utilisation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Idle-to-full ratio at SS
     - 14.8478%
     - at most 13.0%
   * - Idle-to-full ratio at TT
     - 8.5561%
     - at most 8.5561%
   * - Full-load standard-cell power at SS / TT
     - 29.096 / 33.636 mW
     - not above release 1.1's
   * - Total power over the full-load window (sign-off)
     - 114.455 mW
     - not above release 1.1's

The ratio at SS is the binding target, and idle power follows from the mix
of changes: a swap to a slower flavour lowers both windows, by different
amounts. The synchroniser and reset-synchroniser stages keep their
synthesised cells in every swap, since a slower first stage loses resolution
time on the mesochronous ``obs_clk`` crossing that no check measures.
