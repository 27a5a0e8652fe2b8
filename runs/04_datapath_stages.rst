Datapath stages, synthesis only
===============================

Run 3 left the engine's worst placed paths between -170 and -190 ps in the
fractional delay, the Booth digits of the quintic term, the model sum, the
gradient sums, the CORDIC stages, the complex multipliers and the correlator.
Each of these units was synthesised alone with the settings of the flow's
synthesis script and timed with OpenSTA at the slow corner on a 941 ps clock,
without derates or wires. Every unit's worst register-to-register path came
out between 888 and 1,008 ps. The same RTL with an ABC delay target of 600 ps
instead of 941 ps gave 640 to 800 ps with the same cell area to within 0.2%,
because ABC then picks SLVT and stronger cells for the same structure. With a
target equal to the clock period, ABC maps each cone until it just meets the
period by its own estimate, so the placed design starts with no margin for
wires, and a shorter stage in the RTL mostly turns into a slower mapping
rather than slack.

Three changes were kept. None of them moves an offset of the estimation loop.

- ``fractional_delay`` loads its tap into a register one cycle ahead, so the
  Booth recoding starts from a flop instead of behind the tag select, and
  keeps the middle tap's sum in carry-save form for a cycle before its adder.
- ``product_scheduler`` takes its operand selects, enables and first flags
  from local copies of the sample tags instead of the sample reader's.
- ``basis_generator`` registers its six stage enables itself, which also
  moves the square operand's select next to the multiplier.

Three others were tried and taken out, because the whole design got worse or
larger:

- The correlation and error power sums in two halves with a registered carry.
  ABC mapped each 19-bit lower half as a ripple carry chain (1,008 ps in the
  whole design) and the correlator's worst path went from -67 to -134 ps. The
  split also moved the vectoring to cycle 12, because cycles 10 and 11 meet a
  rotation slot at S = 4 and S = 3.
- Clearing the accumulator operand ahead of the adder on a block's first
  sample. ABC mapped it the same way and it cost about 900 cells.
- The model sum in carry-save form with one adder before the saturation. The
  saturation then followed a 36-bit adder in the same cycle, and the model
  output became the scheduler's worst path at -138 ps.

Two changes were not made. A CORDIC with one iteration per stage needs 8
more stages, and the estimation loop has too few cycles for them. The
rotation path has 2 spare cycles (the rotated reference is ready in cycle 13
and used in cycle 15) and the vectoring has 6 (the block phase is ready in
cycle 19 and loaded in cycle 25). Splitting the gradient sums into halves
makes the last one complete in cycle 24 at two multipliers, so the solver
would have to read them one cycle later (cycles 22 and 24 instead of 21 and
23). Its last coefficient write is in cycle 29 and the coefficients are loaded
in cycle 31, so that cycle would come out of the solver's own margin, and the
solver's read offsets are outside this change.

Unit figures, worst register-to-register arrival in ps including the flop's
clock-to-output, each unit synthesised alone at two multipliers. At an ABC
target of 300 ps ABC maps for speed. The basis generator's magnitude path,
whose logic did not change, moved by 88 ps between its two runs, and the
correlator, which did not change at all, moved by 40 ps between two runs of
the whole design, so differences of that size mean little:

.. list-table::
   :header-rows: 1

   * - Unit
     - Before, ABC 941 ps
     - After, ABC 941 ps
     - Before, ABC 300 ps
     - After, ABC 300 ps
   * - ``fractional_delay``
     - 987
     - 950
     - 648
     - 636
   * - ``basis_generator``
     - 888
     - 886
     - 627
     - 539
   * - ``product_scheduler``
     - 931
     - 944
     - 629
     - 622
   * - ``complex_multiplier``
     - 965
     - unchanged
     - 641
     - unchanged
   * - ``correlator``
     - 984
     - unchanged
     - 624
     - unchanged
   * - ``cordic``
     - 1,008
     - unchanged
     - 796
     - unchanged

Whole design at two multipliers (``make synth``), timed unplaced with ideal
clocks, 30 ps uncertainty and a 5% late derate on cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells
     - 86,631
     - 86,515
   * - Standard-cell area without macros (um2)
     - 10,931.9
     - 10,982.2
   * - Flops
     - 8,775
     - 8,944
   * - Worst setup slack (ps)
     - -141.4
     - -145.7
   * - Total negative slack (ns)
     - -37.9
     - -43.9
   * - Violating endpoints
     - 894
     - 938

OpenSTA's lines for the whole design after the change::

    wns max -145.67
    tns max -43894.74

The worst paths after the change are the solver's coefficient write
(-146 ps) and the CORDIC (-144 ps), neither changed here. By register group
the fractional delay's internal sums went from -86 ps at 63 endpoints to
-58 ps at 6, the basis generator from -136 to -95 ps, and the gradient sums
from -115 to -95 ps. The aligned feedback stayed near -120 ps and the
scheduler's own registers went from -78 to -92 ps. The correlator, which did
not change, went from -68 to -104 ps. The same two RTL versions synthesised
with an ABC target of 650 ps instead met timing unplaced with a worst slack of
36 ps before and 28 ps after, with the same cell counts and 13% SLVT cells
against 9%. The target that the flow gives ABC therefore moves the unplaced
result far more than the stage depths changed here. It is set in the
synthesis script and was left at the clock period in this run.

Not run here: placement, so the placed figures of run 3 are not remeasured.
The bench passed at two multipliers through ``signoff`` and, built with
Verilator, at three multipliers in all nine runs. At four multipliers eight
of nine runs pass. ``reset_random`` with seed 1 reports an unexpected
``coef_strobe`` after a core reset during processing, and the RTL before this
change fails it in the same way at the same time, so it is not caused here.
The mutant run passes. Its survivors are those of the RTL before the change
(among them the reset of the complex multiplier's ``parts_valid``) and one
more in ``rls_update``, a changed state constant in the matrix refresh, which
this change does not touch.
