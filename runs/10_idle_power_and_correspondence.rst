Idle power by local gates, and register correspondence at its cause
===================================================================

Run 10 (``build/flow`` of a clean checkout, under ``/var/cache``) builds the
RTL with the always-on banks behind local clock gates and with only live bits
in the product registers, on the frozen outline, at eight threads. Its
stages ran from commit ``90fc1ae``. Commits ``5282160`` and ``af2afdc`` were
taken into the checkout before the tree stage: the first changes two RTL
files into forms that Icarus elaborates and gives a synthesised netlist byte
for byte the same (synthesis ran again and every later stage kept its
checkpoint), and the second changes only the pending list, the power report
and documents. The machine of run 9 was replaced, so run 9's databases were
not available.

**Run 10 stopped in its leakage recovery and was not signed off.** The
recovery's check step refused the swap list: the slew step had recorded a
faster swap of ``load_slew12524`` from LVT to SLVT, while the setup step had
already taken that cell to RVT, so the list and the database disagree (the
check stops on exactly this, as it must). The slew step has to record the
flavour that the database holds. The session ended before the stage could
be mended and run again, so run 10 has no final database, views, sign-off or
power figure.

The slew step now records each faster driver from the cell that the routed
database holds (commit ``fa6a01b``). Its slew and check steps were run again
by hand on run 10's checkpoints. The list was then read without fault: 1 swap
undone, 1 driver faster, 15,525 swaps. The check then stopped on setup
instead. Six endpoints below the 25 ps margin lost about 0.2 ps each (for
example ``coefficient[147]``, 1.05 to 0.86 ps, and ``a[19]``, 24.44 to
24.23 ps), though no swapped cell lies below the margin. That rule of the
check is not yet answered, so run 10 remains stopped at the recovery.

RTL changes and their reasons
-----------------------------

The power report by group of run 9 put most of the idle power at SS in
groups that run while nothing is armed: the control tree (0.936 mW), the
``obs_clk`` tree (0.739 mW), the port registers (0.419 mW) and the crossing
(0.285 mW). These banks now sit behind local integrated clock gates, each
enabled by its load or its domain's reset (specification, Clocks and gates).

.. list-table::
   :header-rows: 1

   * - Gate
     - Bank
     - Registers
   * - ``u_ref_port_gate``
     - ``ref_valid`` and ``ref_data`` port registers
     - 129
   * - ``u_fb_port_gate``
     - ``fb_valid`` and ``fb_data`` port registers, one ``obs_clk`` cycle ahead of the storage gate
     - 129
   * - ``u_fb_crossing.u_read_data_gate``
     - crossing read data
     - 128
   * - ``u_register_file.u_settings_gate``
     - settings
     - 136
   * - ``u_register_file.u_access_gate``
     - access fields and the answer being built
     - 82
   * - ``u_register_file.u_answer_gate``
     - held ring answer
     - 33

The sign-off report of run 9 put the 65 unmatched registers of ``rtl``
behind 133 RTL registers that synthesis removes. The partial products now
register only the bits of the carry-save tree that vary (the constant bits
are found by a three-valued pass over the tree's rows and tied after the
register), the RLS update registers its reduced rows and step sum without
their fixed and dropped bits, and the product scheduler has a first-sample
tag only where the multiplier count reads one. ``runs/10_rtl_classes.txt``
gives the classes before and after. On run 10's synthesised netlist the
check proves 9,300 of 9,302 next states, leaves 2 undecided points to its
random runs (no difference in 64 runs of 20,000 cycles), and has nothing
unmatched or differing. The pending row is gone.

The testbench gained the cases of the idle-power review: triggers while idle
and in processing, triggers where the armed state falls, an idle core reset
after every writable field was written inverted, an arm that crosses one
``obs_clk`` edge late with a trigger in the first ready cycle at ``DELAY``
1, and an ``obs_clk`` stop across ``ARM``. Each was seen to fail on an RTL
copy with one fault (testbench guide). All 18 bench items pass on the gated
RTL, and mutants give 28 of 30 (18 of 20 in control).

Estimates
---------

Run 9's routed database was not on this machine, so the candidates could not
be estimated from it by instance before the RTL change. They were estimated
from run 9's group table, and then measured on the gated RTL at the tree
stage (``build/g1``, the gated RTL without the live-bit change, placement
parasitics, before any leakage recovery) with the workload's activity on
that netlist. Idle power at SS by group:

.. list-table::
   :header-rows: 1

   * - Group
     - Run 9, routed (mW)
     - Gated, tree stage (mW)
   * - control tree
     - 0.936
     - 1.010
   * - ``obs_clk`` tree
     - 0.739
     - 0.221
   * - port registers
     - 0.419
     - 0.075
   * - crossing
     - 0.285
     - 0.133
   * - leakage
     - 2.042 (after recovery)
     - 3.365 (before recovery)
   * - all standard cells
     - 5.744
     - 5.744

Idle power without leakage fell from 3.702 mW to 2.379 mW, a saving of
1.32 mW. The control tree did not fall. Its cells were read one by one on a
second trial (``build/g2``, with the local gates beside the control tap):
230 of its 369 cells are the tree stage's balance buffers, copies of a leaf
driver (mostly BUFx12f SLVT) added round by round to the shallow control
subtree, and they take 0.807 mW of its 1.078 mW while idle. The gates
themselves close as they should. A third trial (``build/g3``) delays the
control subtree at its root instead.

On the same placement, four BUFx4 SLVT buffers in front of the control
subtree's root took the mean control leaf from 214.3 ps to 315.8 ps against a
target of 305.9 ps, and the per-leaf balance then added 291 buffers over the
whole tree instead of 339, below the gates where they stop while idle. Setup
after the tree stayed at -36.0 ps (-36.1 ps before) and hold at +13.4 ps.

.. list-table::
   :header-rows: 1

   * - Tree-stage trial (placement parasitics, no recovery)
     - Control tree, SS idle (mW)
     - SS idle / full (mW)
     - Ratio SS
     - Ratio TT
   * - ``build/g1``: local gates on control leaves (run 10's flow)
     - 1.010
     - 5.744 / 28.992
     - 19.81%
     - 10.25%
   * - ``build/g2``: local gates beside the control tap
     - 1.078
     - 5.810 / 29.058
     - 19.99%
     - 10.32%
   * - ``build/g3``: as g2, with the control root delay
     - 0.400
     - 5.132 / 28.380
     - 18.08%
     - 8.19%

The trials carry no leakage recovery (3.41 mW of leakage at SS while idle,
against 2.04 mW after run 9's recovery), so their SS ratios are not the
routed figure. Taking run 9's recovered leakage instead, g3's flow would
give about 13.5% at SS; that is an estimate, not a measurement. The g3 flow
is committed for the next run. Run 10 was built with g1's flow.

Leakage
-------

The power report now gives leakage by class and threshold flavour. On the
gated tree-stage trial at SS (before any leakage recovery):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Idle (mW)
     - Full (mW)
   * - logic, SLVT
     - 25,267
     - 2.509
     - 1.568
   * - clock cells, SLVT
     - 1,139
     - 0.399
     - 0.257
   * - registers, LVT
     - 9,206
     - 0.246
     - 0.226
   * - logic, RVT
     - 67,657
     - 0.132
     - 0.091
   * - logic, LVT
     - 4,191
     - 0.065
     - 0.050

Logic cells carry 80% of the idle leakage, clock cells 12% and registers 7%.
Idle leakage is higher than the full window's because of how the tool weighs
the kit's leakage states, not because the block leaks more while idle.
OpenSTA takes the probability of each state's condition as a product of
independent pin probabilities, the output pin's among them, so a cell whose
pins toggle at a duty near one half gets state probabilities that add up to
well under one. ``tests/power/leakage_states.tcl`` shows it on one SLVT
inverter at SS: 45.22 nW with its input held low, 77.57 nW held high, and
30.70 nW at a duty of one half, where the two states would average 61.40 nW.
While idle most nets are static, so each cell sits in one state with
probability one and gets that state's full value. The registers, which hold
in both windows, differ by only 9%. The full window's leakage is therefore
understated, and the measured ratio is pessimistic by that amount. The
measurement is left as it is.

The clock cells stay SLVT, because the tree needs them for its insertion
limit (review finding B3), and registers were not swapped, since the
recovery judges swaps on the routed database and no routed trial was
available before run 10 reached its recovery. A register swap to RVT would
save at most about 0.21 mW at SS while idle.

Run 10 stages
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 101,156 cells, 9,273 flip-flops
   * - placement (SS, ideal clocks)
     - +0.3 ps, no violating endpoint
   * - tree / its setup repair
     - -31.9 ps at 220 endpoints / +19.9 ps, hold +9.6 ps
   * - shift-mode hold
     - -58.0 ps at 50 endpoints to +14.4 ps
   * - global route (both corners)
     - -21.6 ps at 150 endpoints, hold +10.4 ps, no overflow, 70 write-data delay cells
   * - detailed route
     - 0 violations, 1 h 33 min, peak 32.3 GB
   * - timing ECO
     - -18.7 ps at 143 endpoints to +0.2 ps, 474 SLVT swaps, SLVT share 24.06% before the recovery
   * - leakage recovery
     - stopped in its check step (above)

The global route's bounded setup repair reached +0.1 ps on its own view, but
the report after the write-data delay cells and the final electrical repair
read -21.6 ps; the worst path (sample reader tag into the RLS partial
products) lost 41 ps to clock skew. Detailed routing started from there, and
the ECO closed it.

Not run on run 10: the recovery's later steps, the final database, corner
timing, the GDS, the views, the hand-off set and its shift-mode SDC trace,
the full sign-off and every own check on the routed build. The five worst
register-to-register paths of each mode come from the final corner timing
and were therefore not produced. Run 9c, a rebuild of run 9's RTL on this
machine, was stopped during placement to free the cores.
