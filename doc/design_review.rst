Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was changed to fix it. The last column names the test or run
that covers the fix. Bench runs are named by their plusargs (testbench
guide, Runs). Runs of the flow are recorded under ``runs/``. Rows R1 to R6
come from reading the first routed design (run 8), rows S1 to S7 from reading
the run that closed timing (run 9), and rows G1 to G5 from a review, by
reading, of the idle-power change. Row S8 comes from reading run 10's
leakage recovery, and row S9 from reading run 11's shift-mode timing. Rows E1
to E5 come from a review, by reading, of the version 2 saturation ECO, and
rows E6 to E8 from the failures of run 14's own checks and hand-off. Rows P1 to
P5 come from a review, by reading, of the plan for release 1.2's power
recovery. Rows V1 and V2 are faults of version 2's estimation, found after
release 1.1 and mended in version 3. Row V3 is a fault of the engine's abort,
found in release 1.3, which release 1.1 shares, and mended in version 4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - high
     - The correlator used the model output y, which carries the coefficients' own phase, so the coefficients absorbed part of every phase step, and block 0 turned them by the random LO angle.
     - The correlation uses the aligned feedback x. Blocks 0 and 1 of a capture update no coefficient. Phase and coefficients switch at one sample index.
     - Bench run ``test=crossing`` (phase step and drift captures, bit-exact against the model); model self-check with a drifting phase
   * - O2
     - high
     - With D = 24 the fractional-delay window of the last samples read feedback past sample 2,047.
     - Feedback writes start floor(D/4) beats late; samples 4 to 2,019 are processed; the feedback index runs from 2 to 2,023.
     - Bench run ``test=trigger`` at D = 255; RTL assertion on the feedback read index in every run
   * - O3
     - medium
     - The shared multipliers are fully booked, so the RLS gain step, the correlator and the error power had no multiplier.
     - Those products have multipliers of their own.
     - Estimation loop assertion in every run; cell count at first synthesis (first synthesis record in ``runs/``)
   * - O4
     - medium
     - Reading a four-lane word made the last sample of a block leave SRAM 3S cycles early, so the loop missed 36 cycles at two multipliers.
     - Each sample is read from its lane bank in the cycle before use; the loop counts from the last sample's read strobe.
     - Estimation loop assertion in every run (bench at two multipliers; every bench run has also passed once with the top's ``MULTIPLIER_COUNT`` default set to three and to four)
   * - O5
     - medium
     - Frames held for the core and frames passed at a fixed latency overlapped on ``ring_out``.
     - Every byte leaves after 16 ``ring_clk`` cycles; late or reset answers leave in the same slot with status ``0x04``.
     - Bench run ``test=registers`` (back-to-back frames for this node and others, with and without core reset)
   * - O6
     - high
     - After a silent block 0, block 1 gave the first phase and block 2 updated the coefficients, although its first A samples were still rotated by the start phase. With the LO moved by half a turn their error was about minus twice the reference, which drove c0 towards -c0.
     - A block updates only if it is valid and a block no later than b-2 of the same capture was valid, so every one of its samples used a phase of this capture.
     - Model self-check (silent block 0 and a half-turn LO, failing under the old rule); bench runs ``test=corners`` and ``test=estimation`` (``silent_block`` starts with a silent block 0, bit-exact, and is captured again after a half turn of the LO)
   * - O7
     - high
     - The gain step of block b used the matrix of block b-1. For one linear tap with stored energy 1 and block energy 4 the step took an error e to -3e, so any block with more than twice the energy of the previous one increased the error.
     - The matrix is computed from the block's own sums before its gain step, on six shared multipliers and a radix-8 reciprocal of a divisor normalised to 16 bits. The coefficients are complete in cycle 30 at every multiplier count.
     - Model self-check (block energy stepping by four, diverging under the old rule); bench run ``test=estimation`` (``power_step``, bit-exact, all six coefficient words differ under the old rule); estimation loop assertion in every run (bench at two multipliers, every run also passed once at three and four)
   * - L1
     - high
     - Synchronous resets never reached registers behind closed gates, so ``coef_data`` kept random values after power-up.
     - Gate enable registers reset to open.
     - Bench run ``test=resets`` (idle reset, then coefficients read); four-state simulation after reset
   * - L2
     - high
     - A toggle handshake got out of step when one side alone was reset, giving a phantom write or a stale answer.
     - Four-phase handshake with held data; no request while the core is in reset, and a raised one is withdrawn.
     - Bench runs ``test=resets`` and ``test=ring_resets`` (each reset alone, a frame ending in each ring cycle around the reset edge, a ring reset after odd and even access counts with every writable register read back, a core reset in each third core_clk cycle of a pending read)
   * - L3
     - high
     - A trigger soon after arming lost the trigger beat and stored stale feedback.
     - Ready count of 12 cycles after arming; ungated ``ref_`` port registers, so the trigger beat is written first.
     - Bench run ``test=trigger`` (a trigger in each cycle 0 to 12 after the arm, and one unarmed)
   * - L4
     - medium
     - The crossing never checked its fill after starting, so a slipped ``obs_clk`` edge misaligned every later capture without status.
     - Distance compared every cycle; 3 or 4 accepted; anything else flags, aborts and restarts; start distance readable.
     - Bench run ``test=crossing`` (dropped and added ``obs_clk`` pulses while idle and in captures, two pulses dropped together in a capture, phase sweep)
   * - L5
     - high
     - A silent block vectored to 99.88 degrees, a full-scale sum overflowed the CORDIC, and a single tone made the linear terms' matrix singular.
     - Block thresholds keep the phase and skip updates with a log flag; regularised and bounded inverse; CORDIC guard bits and gain compensation.
     - Bench run ``test=corners`` (silent block, all-zero capture, single tone, a tone without regularisation whose determinant is clamped, full scale, bit-exact against the model)
   * - B1
     - high
     - Enable registers clocked at the tap broke the 80 ps skew target.
     - Enable registers beside the gates, clocked from the control group's leaf clock, no logic before the gate.
     - Routed clock report and gating-check slack in both modes (after clock tree synthesis)
   * - B2
     - high
     - As O3, seen from the budget.
     - As O3.
     - As O3
   * - B3
     - medium
     - The insertion budget lay below what the kit's LVT and RVT clock cells reach.
     - All clock cells SLVT, swapped by script after the tree and counted in the SLVT share; capture subtree reach about 135 um.
     - Routed insertion report at both corners; SLVT share script
   * - B4
     - medium
     - The upper leg could not hold four reference pairs and the log pair.
     - Log pair in the lower leg beside the solver.
     - Floorplan check in CI; layout picture in ``runs/``
   * - B5
     - medium
     - The tree builder put SRAMs on their own tree, spreading 165 ps.
     - SRAM clock pins hung on the register tree after the tree is built; macro-to-flop gap reported per region.
     - Routed clock report per region (after clock tree synthesis)
   * - L6
     - medium
     - The synchroniser's window or a slow phase drift gave a fill one below or above the start distance, which the crossing rejected, and every restart could change the latency by one beat while the start distance read the same.
     - The read side starts at 3 and accepts 2 to 4, all safe in eight entries with a spare period at either end; an assertion checks each entry read against the write pointer; ``DELAY`` is found again after every restart.
     - Bench runs ``test=crossing`` (slips inside and outside 2 to 4, a capture with one slip bit-exact, six phases) and ``test=crossing_edge`` (start distance 3 after every restart, flips and a drift of a whole period across the ``core_clk`` rise bit-exact without a flag); FIFO read assertion in simulation
   * - L7
     - low
     - The ring handshake was described as toggle in one place and four-phase in another, and a toggle gets out of step on a reset of one side.
     - None needed: the specification and RTL use the four-phase handshake only, with the rules for a reset of either side (as L2).
     - Bench runs ``test=resets``, ``test=ring_resets`` and ``test=reset_random`` (seeds 1 and 2)
   * - L8
     - high
     - A core reset falling just before the edge that loads ``coef_strobe`` reached the 193 output registers and the gate enables untimed, so a partly cleared coefficient set could be sent.
     - Two ordinary flops after every reset synchroniser, so both reset edges are timed; the figures and minimum lengths follow from the added edges.
     - Bench runs ``test=reset_strobe`` (falls from two periods before to 300 ps after the strobe edge), ``test=resets``, ``test=reset_random`` and ``test=ring_resets`` (first access at the fifth edge, ``ring_out`` idle from the third, ``coef_`` zero from the third with the solver gate open and from the fourth with it closed); four-state simulation after reset. The zero-delay bench cannot show a partial load, so the fix rests on the reset paths now being timed as register paths in the sign-off slack check (run 6 placed them; run 5 is of the earlier RTL)
   * - T1
     - medium
     - The fanout of ``ref_valid_port`` and of the write decision gave -156 ps into the capture control and -33 ps into the feedback lane registers at placement.
     - A trigger port register of its own, capture end decided from registered flags, lane registers without a load enable.
     - Placement run 6: the capture control paths left the violating list (worst -34.7 ps, from the crossing's synchronised pointer)
   * - R1
     - high
     - In shift mode both trees carry ``scan_clk``, and the ``obs_clk`` tree was about 95 ps shorter than the ``core_clk`` tree, so every path from the feedback storage into its read registers missed hold (-32.1 ps at FF, 135 endpoints), and the flow's shift session did not see these paths.
     - The flow times the shift mode with the gates' test enables freed, as sign-off does, and root buffers bring the ``obs_clk`` leaves to the ``core_clk`` target; no delay cell on a functional input path.
     - Run 9 sign-off (hold +9.62 ps in both modes at both corners), ``runs/09_timing_against_signoff.txt``
   * - R2
     - high
     - The idle-to-full ratio was 14.99% at TT only, compared after rounding, while the targets are stated at SS.
     - The ratio is measured at SS and TT and compared unrounded, power is recovered on cells with slack, and idle power is reported by group.
     - Own check ``power-ratio`` and its failing twin (15.01% fails); run 9 figures in ``runs/09_closure.rst``; the miss at SS continues as S1
   * - R3
     - medium
     - Setup fell from +2.4 ps placed to -93.1 ps routed, and the ECO could neither size nor buffer.
     - A setup repair after the tree and a bounded one at global route; the routed ECO swaps thresholds.
     - Run 9 (setup +0.39 ps in sign-off, ``runs/09_closure.rst``). The sizing and buffering ECO did not land and is listed in the run record
   * - R4
     - medium
     - Register correspondence failed on 531 registers, and only one array's naming was traced.
     - Every register traced by cause; the ring node's stage array packed.
     - ``runs/09_rtl_classes.txt`` (531 to 65); the rest continues as S2
   * - R5
     - medium
     - The outline was recomputed from each synthesis, so a closure change could move the die after freeze.
     - Outline frozen at 205.2 by 205.2 um and locked as a die area limit.
     - Sign-off die area item (run 9: 42,107 um2 against 42,110); floorplan check in CI
   * - R6
     - medium
     - The abstract of an L-shaped block must leave the notch usable, and the written LEF was not checked for it.
     - L outline in the LEF, notch free of obstructions and pins, read back by the tools.
     - ``make handoff-lef-check`` and its failing twin (an obstruction in the notch), ``runs/handoff_r9_checks.txt``
   * - S1
     - high
     - The idle-to-full ratio was 19.41% at SS (idle 5.744 mW, full 29.589 mW), and the groups that run while nothing is armed had never been changed; idle leakage was 1.56 times the full window's, unexplained.
     - Local gates on the ``ref_`` valid and data port registers, the crossing's read data, the register file's settings, access fields and held answer, and the ``fb_`` port registers one ``obs_clk`` cycle ahead of the storage gate; leakage broken down by class and threshold, and the 1.56 traced to the tool's leakage at half duty.
     - Tree-stage trials g1 and g3 (``runs/10_idle_power_and_correspondence.rst``): idle power without leakage 3.70 to 2.38 mW, control tree 1.01 to 0.40 mW with the control root delay; ``tests/power/leakage_states.tcl``. routed run 11 (``runs/11_signoff.rst``): idle-to-full ratio 14.8401% at SS and 8.5392% at TT by ``make power-ratio``, control tree 0.936 to 0.473 mW and ``obs_clk`` tree 0.739 to 0.243 mW at SS against run 9
   * - S2
     - medium
     - ``rtl`` left 65 registers unmatched, all behind 133 RTL registers that synthesis removes.
     - Only the live bits of the carry-save and product registers are registers; the first-sample tags exist only where the multiplier count reads them.
     - ``rtl`` on run 10's synthesised netlist: 0 unmatched, 0 differing, 2 undecided points on random runs (``runs/10_rtl_classes.txt``); the pending row is removed
   * - S3
     - medium
     - ``electrical`` failed on 69 pins after the leakage recovery weakened drivers, and the slew step that clears them had no sign-off.
     - The slew step is part of the recovery stage of every run.
     - Run 11's sign-off: ``electrical`` passes 13 of 13 items (``runs/11_signoff.rst``); the pending row is removed
   * - S4
     - low
     - The hand-off shift-mode SDC session read 70.8 ps more setup and 5.15 ps more hold slack at SS than sign-off.
     - The shift view is written with the gates' test enables held at 0, as the flow and sign-off time the mode, so that the gated registers are timed.
     - ``make handoff-sdc-check`` on run 12: both modes' hand-off SDCs give sign-off's worst setup and hold at SS and FF to 0.000 ps, the shift-mode SDC with ``scan_en``'s value on the pins it reaches instead of the port (integration notes, Constraints; ``runs/12_signoff.rst``); run 11's check had failed on the conflicting case values
   * - S5
     - low
     - The run record's worst setup list showed reset-recovery paths at +199 ps while the worst path was +0.4 ps.
     - The flow's corner timing lists the five worst register-to-register paths of each mode, setup at SS and hold at FF, with their units.
     - Run 11's corner timing (``runs/11_signoff.rst``): five worst setup paths at SS from +0.5 ps, hold at FF from +5.5 ps (function mode) and -2.2 ps (shift mode)
   * - S6
     - medium
     - An ``obs_clk`` stop longer than the ready count across ``ARM`` was not tested.
     - A bench case for it.
     - Bench run ``test=trigger`` (``obs_clk`` stopped for 1,500 pulses from the cycle in which ``ARM`` takes effect, then a bit-exact capture); it fails on a copy whose arming returns to idle on a crossing fault
   * - S7
     - medium
     - The power ratio miss at SS was not in the pending list.
     - The pending list carries it under a key without a colon while it is open.
     - ``signoff/pending`` row ``power_ratio``
   * - G1
     - high
     - A local gate enabled only by its load drops synchronous resets and clears.
     - Only banks that hold unless loaded are gated, each enabled by its load or its domain's reset; pulse registers, sticky bits, counters and state machines stay ungated.
     - Bench run ``test=resets`` (an idle core reset after every writable field was written inverted, then every register at its reset value); it fails on a copy whose ``EXCITATION_THRESHOLD`` resets only bits 15:0; four-state simulation
   * - G2
     - high
     - Gating ``ref_trigger_port`` with the armed state stops the count of unarmed and processing-time triggers and can freeze the register at 1.
     - ``ref_trigger_port`` stays on the ungated clock; only the valid and data port registers are gated.
     - Bench run ``test=trigger`` (an idle and a processing trigger, triggers on every beat across the end of a capture and across a ``DISARM``, each counted exactly); it fails on copies with the trigger register gated, or with the trigger dropped where the armed state falls
   * - G3
     - high
     - The saving also leaves the full window, so 15% needs at least 1.54 mW and 14% 1.86 mW; the ``coef_`` registers are in the solver region already.
     - Candidates estimated by instance in both windows; the crossing's read data added; the ``coef_`` item dropped.
     - Tree-stage trial g1 against run 9's group table (``runs/10_idle_power_and_correspondence.rst``); run 9's routed database was not available, so the estimate by instance before the change could not be made and is listed in the run record
   * - G4
     - medium
     - With the ``fb_`` port registers behind the storage gate, the first storage write after the gate opens would hold the previous capture's last beat.
     - The port registers' gate opens one ``obs_clk`` cycle ahead of the storage gate.
     - Bench run ``test=trigger`` (an arm that crosses one ``obs_clk`` edge late, a trigger in the first ready cycle, a bit-exact capture); a storage gate opening four cycles late fails it, three do not
   * - G5
     - medium
     - Recovering clock cells from SLVT raises the ``core_clk`` insertion while the shift-mode ``obs_clk`` balance stays, which reopens shift hold.
     - No clock cell was recovered from SLVT; the clock cells stay SLVT, and the control root delay sits in the tree stage before the shift-mode balance is sized.
     - Run 12: shift-mode hold at FF +5.5 ps in the corner timing, after a recovery that keeps every cell on a clock net (``runs/12_signoff.rst``)
   * - S8
     - medium
     - The leakage recovery's clock-network walk knew only buffers, inverters, AO22 and clock gates, so it took a tree's dummy load (an unconnected ``CKINVDC``) to RVT; the leaf it balances moved by 0.13 ps, and run 10's check step found six endpoints below the margin that had lost 0.2 ps.
     - Every cell that loads a clock net keeps its flavour, and the swaps kept are settled once more against the routed database's slacks.
     - Recovery on run 10's routed database (``runs/11_signoff.rst``): check step passes, 0 cells and 0 endpoints below the margin; run 11's recovery stage
   * - S9
     - medium
     - Routing took shift-mode hold at FF from +14.4 ps to -2.2 ps on the ring node's request into the request synchroniser, whose cells the recovery had already left on RVT, and the routed-database ECO only repaired setup.
     - A hold ECO after the recovery swaps the register that launches a path under 5 ps to its next slower flavour and times every mode and corner with the swaps before they are applied.
     - Run 12's hold ECO and corner timing: -2.23 to +5.51 ps, every other worst slack unchanged; ``make hold-eco-check-fails`` (a swap that slows the worst setup path, -13.88 ps) fails as it must; sign-off ``slack`` (``runs/12_signoff.rst``)
   * - E1
     - high
     - The detect registers run on ``solver_clk``. A ``DISARM`` in an update-write cycle of a clipping block closes the solver gate with a detect register holding 1, so an ungated sticky bit would be set again after every W1C, and a second detect stage on ``solver_clk`` would lose or delay the event.
     - ``SATURATED`` is set only in the cycle after a delivered solver edge, qualified by ``solver_edge``, an ungated one-cycle copy of the solver gate's enable.
     - Version 2 bench run ``test=registers`` (``DISARM`` in every cycle from 22 to 32 of block 2 of ``lms_imag``, whose clipped writes fall in cycles 25 and 27, then a W1C and reads until the next capture); a copy without the qualification fails it (``read 0x0002: expected 00000000 got 00000800``)
   * - E2
     - high
     - The saturators' select nets lie on release 1.0's worst coefficient-bank paths, and a select, buffer, AND, OR4 path into one flop is tens of ps longer than the multiplexer path that it taps.
     - Each select is tapped on the buffered copy whose worst path has the most setup slack and registered at once beside its update, with the write enable registered beside it; the qualification and the OR follow in the next cycle.
     - Run 13's touched-path reports (``runs/13_saturation_eco.rst``): every tap keeps positive setup slack at SS; the one that lost slack under 25 ps (RLS imaginary, above the range) went from 6.8 to 2.2 ps and back to 6.9 ps after seven swaps to LVT; sign-off ``slack`` 48 of 48
   * - E3
     - high
     - Copying the changed registers' fan-in cones duplicates four 26-bit adders (about a thousand cells), loads the coefficient registers and spends the idle margin.
     - Net-level patch: the selects are found by function in release 1.0's netlist and tapped, and only the new registers, the logic after them and three gates in the read multiplexer are added (29 cells, RVT).
     - Patch generator (all 9,285 registers of the patched netlist against the patched RTL's netlist on random states; ``make v2-patch-fails`` fails a wrong decode); run 13's sign-off ``equiv`` (9,294 registers proved) and goals (29 cells added, none moved or removed); idle power at SS 6.0 uW above release 1.0 (14.8478%)
   * - E4
     - medium
     - A new plain flop fails the floorplan check's scan items, and the scan shift simulation reads the chain list.
     - Every new register is a scan flop on ``scan_en``, stitched beside a flop under the same gate, and the ECO writes its own chain list.
     - Run 13's own checks on the ECO database: floorplan check (9,259 scan flops, 16 chains, chain list equal to the netlist) and scan shift simulation (16 of 16 chains)
   * - E5
     - medium
     - The ECO stage, a ``--record`` sign-off, a ``--release`` run and a second sign-off of release 1.0 do not fit one session, and the command refuses ``--record`` with ``--release``.
     - The runs are ordered: the ECO stage with a ``--only`` subset first, then ``--record``, then ``--release``. Release 1.0 is shown unchanged by its untouched files and by make keeping every one of its stages.
     - ``make v2-release`` at the ECO's commit keeps every release 1.0 stage (``runs/13_saturation_eco.rst``); run 14's ``--record`` run at ``4af2379`` and its ``--release`` run at ``d614e29``, the commit that holds the record, each on the kept build (``runs/14_v2_signoff.rst``)
   * - E6
     - medium
     - The version 2 tree that the own checks run in linked into the checkout that made it, and a kept build folder outlives its checkout, so the own checks of a later checkout could not start.
     - ``v2-source`` makes the tree's links to the checkout on every call, apart from the patched copy, which stays kept by its digest.
     - Run 14: ``make v2-source v2-own-checks`` in a new clean checkout on the kept build, every own check passing (``runs/14_v2_signoff.rst``)
   * - E7
     - medium
     - ``handoff.mk`` exports the power report's path with the release's build folder, so the hand-off of the ECO build took release 1.0's power ratio into its report without an error.
     - ``make v2-handoff`` names the ECO's power report, and the hand-off report stops on a power report whose database is not the handed-off build's.
     - Run 14's hand-off report carries 14.8478% at SS and 8.5561% at TT; ``make handoff-report-fails`` fails a power report that names another database (``runs/14_v2_signoff.rst``)
   * - E8
     - low
     - The ECO build has no floorplan stage, so the hand-off's LEF check found no outline file.
     - The ECO's hand-off checks its abstract against release 1.0's outline file, since ``frozen`` keeps the outline.
     - Run 14's LEF check passes on the ECO's abstract, which is byte for byte release 1.0's
   * - P1
     - high
     - A power patch placed in ``eco/`` is picked up by ``eco/*.patch``, so release 1.1's copy, its ``equiv`` reference and its bench change with it, and a new variable in ``flow/common.tcl``, which 29 of release 1.0's 36 stages read, changes their digests and runs them again.
     - ``eco/`` and every file that the released stages read stay byte for byte. Release 1.2 has its own make file (``lp.mk``), build folder (``build/lp``), patch folder (``lp/``) and stage scripts (``flow/lp_*.tcl``), and calls the release's stages with ``-o synth``.
     - ``git diff 33e18be -- eco rtl tb model constraints flow`` lists only new files (at run 20's commits: ``flow/lp_apply.tcl``, ``flow/lp_hold_buffers.tcl``, ``flow/lp_recover.tcl``, ``flow/lp_registers.tcl``, ``flow/lp_synth.tcl`` and ``flow/lp_wrap.tcl``); ``make v2`` at ``8e84e79`` on the kept build prints all 36 release stages and all 16 version 2 stages kept (``runs/16_stages_kept.txt``). Release 1.2's wrapped stages write the release's file names under stage names of their own, and ``lp.mk`` never runs the release's tree and global-route targets in ``build/lp``
   * - P2
     - medium
     - The idle power that the ratio allows depends on the mix of changes, because each change lowers the idle and the full-load windows by different amounts, so a target on idle power alone can be met with the ratio missed.
     - The ratio at SS is the binding target and idle power its consequence. Every change is estimated by instance in both windows at SS and TT before it is built.
     - Run 15's breakdown (``runs/15_power_breakdown.rst``): per-instance savings of a one-flavour swap in both windows at both corners, and the ratio of each change and of the mix; the routed attempts of runs 16 to 18 measure the result (the leaf buffers saved 0.085 mW in each window at SS, as estimated)
   * - P3
     - medium
     - Mapping without SLVT looks better at placement, but the routed timing ECO and the recovery decide the leakage, and a build, its sign-off and its release do not fit one session with a trial.
     - Mapping and margin are judged on routed trials, with only the recovery stages run again for another margin. Each routed trial is an attempt with its ratios, power, slacks, SLVT share and insertion recorded. The sessions are ordered: breakdown and trials, then the chosen build and its ``--record`` sign-off, then ``--release`` and the hand-off.
     - Runs 16 to 18 (routed attempts), run 19 (release 1.2's own build with the chosen mapping and margin) and run 20 (its mended build, stopped at the hold delay cell's route); sign-off sessions limited to single checks at ``-j 2`` to ``-j 8`` read run 19's database beside run 20's flow; the flow at eight threads never ran beside a sign-off at ``-j 12``
   * - P4
     - medium
     - With a restructured RTL as the configuration's design, ``equiv`` and ``rtl`` prove the netlist only against the restructure, so a rewritten sum that is wrong only for operands the locked cases never produce would pass every check.
     - ``signoff/dpd_observer_v2_lp.toml`` keeps version 2's unchanged sources (``build/eco/source``) as its design, so ``equiv`` and ``rtl`` prove release 1.2's netlist against version 2's RTL. A restructure must keep every register and is dropped if unproved.
     - The configuration's ``design`` line; release 1.2 has no RTL patch, so its netlist is synthesised from version 2's sources
   * - P5
     - medium
     - A swap to RVT by slack alone picks the synchroniser and reset-synchroniser stages first, and at SS the slower flop takes 27 ps of resolution time from the first stage of the Gray pointer on the mesochronous ``obs_clk`` crossing, which no check measures.
     - The register step leaves the 26 asynchronous-reset flops out; the release's repairs after the tree and at global route run through ``flow/lp_wrap.tcl``, which bars ``DFFASRHQNx1`` in RVT and SLVT and stops a stage that changes one of the 26; ``make lp-synchronisers`` requires each to keep its synthesised cell in the final netlist and no swap list (timing ECO, recovery, registers, hold ECO) to name one. The hold ECO's choice does not bar them, and only that check would show a swap there.
     - ``make lp-synchronisers`` on runs 16 and 18 (26 stages, 30,000 swaps in seven lists) and its twin ``make lp-synchronisers-fails``, which fails a stage on RVT and a swap list that names it (since run 20 a bus-bit stage in the database's escaped form, which the check had missed before; run on run 19's database); the same check passes on release 1.1 (26 stages, 15,778 swaps in five lists); it fails runs 17 and 19, where the release's repairs (in run 19 the setup repair after the tree) took write-pointer second stages to SLVT. In run 20 each wrapped stage wrote its database with all 26 unchanged, and ``make lp-wrap-fails`` shows the wrapper stopping a moved stage; run 20 has no final netlist yet, so the row stays open until the check passes on release 1.2's final netlist
   * - V1
     - high
     - A narrowband capture at the reset settings (four tones 0.1 rad per sample apart, ``REGULARIZATION`` 0x400): every entry of the scaled inverse exceeds 18 bits, the clamp of each entry on its own leaves ``p00 p11 < |p01|^2`` in every updating block, and the RLS step climbs the error until c0 and c3 sit at their limits and ``STATUS.SATURATED`` is set.
     - The four entries are shifted right by one common amount, the smallest that fits all of them in 18 bits, so P stays a positive multiple of the regularised inverse (specification, Per block). The reference model, the specification and ``rls_update`` change together. The estimation loop's schedule is unchanged.
     - Bench run ``test=narrowband`` on version 3's case ``narrowband`` (in the bench's list after ``test=estimation``; bit-exact, c0 and c3 read from trigger to strobe and never at a limit, ``SATURATED`` never set), which fails on version 2; the case's generator checks no linear clip and convergence; the model check's narrowband capture with every matrix checked for positive definiteness, and its fault ``clamp``, which must fail
   * - V2
     - medium
     - ``PHASE`` read during a later capture's processing, or after a ``DISARM`` of it, returned the running estimate of that capture or 0 instead of the last completed capture's phase.
     - The sequencer holds the phase at each completed capture's strobe, beside ``CAPTURE_COUNT`` and ``CAPTURE_CYCLES``, and the register file reads it.
     - Bench run ``test=phase_hold`` (in the bench's list after ``test=reset_strobe``), which fails on version 2 at every read during and after the later capture
   * - V3
     - medium
     - A ``DISARM`` taken while the CORDIC vectors a valid block's correlation leaves that vectoring in the CORDIC's stages and the block's valid flag in the correlator, since both are cleared only by reset. The next processing opens the engine gate, the vectoring finishes after ``start`` and loads the aborted block's phase, so a capture whose first blocks are not valid logs and rotates by that phase, and ``PHASE`` reads it after a capture with no valid block.
     - An abort clears the CORDIC's stage flags, the multipliers' issue flags and the scheduler's tag copies at the edge at which it is taken, as it clears the sample tags, and ``start`` clears the correlator's block flags (specification, Estimation loop).
     - Bench run ``test=abort_phase`` (in the bench's list after ``test=ring_resets``): a ``DISARM`` taken in each cycle from 6 to 22 of block 3's estimation loop, each followed by the case ``v4/silent_after_abort``, bit-exact with ``PHASE`` 0 and both log banks. On version 3 it fails for the seven take cycles 9 to 15 at two and at four multipliers (896 of 7,819 checks)
