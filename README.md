# dpd_observer

The predistortion observer of a D-band transmitter chain. It captures 2,048
reference samples from the actuator and 2,048 feedback samples from the
observation ADC into sixteen 256x32 SRAM banks, aligns the feedback by an
integer and a three-tap fractional delay, and estimates the six coefficients
of a memory polynomial (orders 1, 3 and 5, two taps). Every 32 samples a
correlator and a shared CORDIC track the common phase of the independent
observation LO, and the derotated error drives LMS on the nonlinear terms
and a regularised block RLS step on the linear ones. Two more banks log the
phase and error power of each block. Coefficients leave on a 192-bit bus with
a strobe, and the registers sit on a byte-wide daisy-chained ring. The block
is ASAP7 at 1.0625 GHz, flat, with 18 `fakeram7_256x32` macros.

<img src="runs/layout_v4.png" alt="Routed layout of run 23, release 1.4" width="420">

| Release | Design | Build | State |
|---|---|---|---|
| 1.0 | version 1 (`rtl/`) | run 12, `make signoff` in `build/flow` | signed off, commit `1e8d044` |
| 1.1 | version 2 (patches in `eco/`), an ECO on release 1.0's database | runs 13 and 14, `make v2` in `build/eco` | signed off, commit `d614e29` |
| 1.2 | version 2 built again for leakage | runs 15 to 20, `make lp` in `build/lp` | stopped, not signed off |
| 1.3 | version 3 (patches in `v3/` on version 2), built through the whole flow | runs 21 and 22, `make v3` in `build/v3` | signed off, commit `1553dac`; has the abort fault of review row V3 |
| 1.4 | version 4 (patches in `v4/` on version 3), built through the whole flow | run 23, `make v4` in `build/v4` | signed off, commit `d32055b`; the release to integrate |

## Release 1.4 (version 4)

Version 4 mends one fault of the engine's abort, with no other change of
function, register or port. A `DISARM` taken while the CORDIC vectored a
valid block's correlation left that vectoring in the CORDIC's stages and the
block's valid flag in the correlator, both cleared only by reset. The next
processing then finished the vectoring after `start` and took the aborted
block's phase, so a capture whose first blocks were not valid logged and
rotated by that phase, and `PHASE` read it after a capture with no valid
block (review row V3). Releases 1.1 and 1.3 have this fault. In version 4 an
abort clears the CORDIC's stage flags, the multipliers' issue flags and the
scheduler's tag copies as it clears the sample tags, and `start` clears the
correlator's block flags, so every capture starts from phase zero
(specification, Estimation loop). The estimation loop's schedule and its
36-cycle limit are unchanged, and the bench measures the same 12,139
capture cycles.

The RTL, case generator and testbench changes are the patches in `v4/`,
applied by `make v4-source` on top of version 3's in a copy
(`build/v4/source`), and the new case is in `tests/cases/v4`. The bench run
`abort_phase` takes a `DISARM` in each cycle from 6 to 22 of a block's
estimation loop, each followed by a capture with no valid block, and checks
`PHASE` and both log banks bit for bit. It fails on version 3 for the seven
take cycles 9 to 15 at two and at four multipliers and passes on version 4
(`runs/23_abort_phase_excerpt.txt`). Sign-off's function checks on the copy
pass: 99.55% of lines and 98.87% of branches, 28 of 30 mutants caught and 19
of 20 in control logic.

Release 1.4 is built through the whole flow by `make v4`, which runs release
1.3's targets (`v3.mk`) with version 4's patches, folder and configuration
(`signoff/dpd_observer_v4.toml`). Two routed-database stages run through
wrappers of the release's scripts (`doc/flow.rst`, Version 4 build). The
release's timing ECO left two RLS partial-product bits at -14.4 ps behind
two x1 gates that drive 48 um of wire each, so `flow/v4_eco.tcl` takes the
capture registers of the endpoints still failing to SLVT and their clock
leaves to slower flavours within hold and setup floors, and the finish
reads +2.4 ps. Shift mode at FF missed hold by 1.9 ps from `scan_in[13]`,
launched at a port, so `flow/v4_hold_eco.tcl` takes the capturing register
to RVT, and the finish reads +0.6 ps. Run 23 (`runs/23_v4_build.rst`) is
the build.

**Release 1.4 is run 23 at commit `d32055b`**, the commit that holds run 23's
record. `signoff run signoff/dpd_observer_v4.toml -D v4=build/v4 --record
-j 10` on run 23's build at commit `ee09c48` ended in `SIGNOFF PASS
dpd_observer_v4: 28 passed` and wrote its 18 figures to `runs/signoff.csv`
(`runs/23_signoff_excerpt.txt`). The release run (`--release -j 12`) on the
same build at `d32055b` ended in `SIGNOFF PASS dpd_observer_v4: 29 passed`,
with the record's 20 figures compared (`runs/23_release_excerpt.txt`).
Release 1.4 replaces release 1.3 as the release to integrate (integration
notes, Release 1.4).

| Figure | Run 23 (release 1.4) | Release 1.3 (run 22) |
|---|---|---|
| Setup at SS (sign-off) | +2.419 ps (flow: -21.1 ps at 15 endpoints routed, -14.4 ps after the release's ECO, +2.4 ps after the capture ends and finished) | +0.549 ps |
| Hold at FF (sign-off) | +0.576 ps in shift mode, +5.059 ps in function mode (flow: +0.6 and +5.1 ps) | +6.551 ps |
| Detailed route | 0 violations | 0 violations |
| Idle-to-full standard-cell power | 14.2820% at SS, 8.4974% at TT | 13.9843%, 8.1625% |
| `core_clk` insertion, skew, gate spread at SS | 322.4 ps (macros 326.0 ps), 58.7 ps, 0.3 ps | 311.2 ps, 43.7 ps, 0.3 ps |
| SLVT share | 10.0% (10,925 of 108,799) | 10.5% |
| Clock-pin slew at TT (sign-off `clocks`), limit 60 ps | 32.277 ps | 31.39 ps |
| Total power over the full-load window (sign-off) | 114.794 mW | 114.518 mW |
| Static IR drop, VDD / VSS (sign-off), limit 2% | 0.572% / 0.886% | 0.492% / 0.891% |

Every own check passes on run 23's build (`make v4-own-checks`: four-state,
scan shift through all 16 chains of 9,327 flops, clock report, power ratio,
SLVT share, the hold ECO check's twin, the 26 synchroniser stages and the
floorplan check, each with its failing twin). `make v4-handoff` wrote the
hand-off set to `build/v4/handoff`, with the abstract, SDC and power-report
checks passing. Against release 1.3's set (`scripts/handoff_compare.py
build/v3/handoff build/v4/handoff`, `runs/23_handoff_compare.txt`) the
abstract is byte for byte the same and the budgets of both SDCs are the
same, and the netlist, parasitics, GDS and timing models are new.

## Release 1.3 (version 3)

Version 3 mends two faults of version 2's estimation, with no other change
of function, register or port:

- The four entries of the RLS matrix take one common shift, the smallest
  that fits all of them in 18 bits, so P stays a positive multiple of the
  regularised inverse (specification, Per block). Version 2 clamped each
  entry on its own, which made P indefinite whenever the entries exceeded
  18 bits with a nearly singular matrix. A narrowband reference at the reset
  settings then drove c0 and c3 to their limits (review row V1).
- `PHASE` holds the phase of the last completed capture until the next one
  completes. Version 2 read the estimate of the capture under way (review
  row V2).

The RTL, reference model, case generator and testbench changes are the
patches in `v3/`, applied by `make v3-source` on top of version 2's in a copy
(`build/v3/source`), and version 3's expected results of every case are in
`tests/cases/v3`. The testbench adds the narrowband capture and the `PHASE`
reads of review rows V1 and V2, and a case whose matrix products are short
enough that the shift comes from their length. Both new checks fail on
version 2. On the copy, sign-off's lock, design, bench, coverage and mutant
checks pass: 99.55% of lines and 98.87% of branches, 28 of 30 mutants caught
and 18 of 20 in control logic, with the same four survivors as release 1.0
(run 21's function checks).

Release 1.3 is built through the whole flow with release 1.0's stage
scripts (`v3.mk`, `make v3` into `build/v3`), at a 5 ps recovery margin
(release 1.2's measurement, runs 16 to 19). The tree stage and the repairs
after the tree and at global route run through `flow/v3_wrap.tcl`, which
frees the clock gates in each electrical repair, bars the synchroniser
cell's other flavours, and in the tree stage moves each clock leaf buffer
whose sinks see more than 60 ps of slew at SS on placement parasitics to the
centre of those sinks. Its sign-off configuration is
`signoff/dpd_observer_v3.toml`, the release's with version 3's copy as the
design. Run 21 built it first (`runs/21_v3_build.rst`); its sign-off failed
`clocks` on clock-pin slew at TT, 86.5 ps against 60 ps at the six sinks of
one control-tree leaf net that the tree stage drove from 40 to 70 um away.
Run 22 (`runs/22_v3_build.rst`) is the build from the tree stage on with
the leaf buffers moved. Its sign-off passed every check, with clock-pin slew
at TT 31.39 ps, and failed only on run 21's pending row, under which nothing
failed any more; the row is gone and the pending list is empty.

**Release 1.3 is run 22 at commit `1553dac`**, the commit that holds run 22's
record. `signoff run signoff/dpd_observer_v3.toml -D v3=build/v3 --release
-j 10` on run 22's build at that commit ended in `SIGNOFF PASS
dpd_observer_v3: 29 passed`, with the record's 20 figures compared
(`runs/22_release_excerpt.txt`). Release 1.3 replaced release 1.1 as the
release to integrate, and release 1.4 replaces it.

| Figure | Run 22 (release 1.3) | Release 1.1 |
|---|---|---|
| Setup at SS (sign-off) | +0.549 ps (flow: -26.5 ps at 26 endpoints before the ECO's 131 swaps, +0.5 ps finished) | +0.613 ps |
| Hold at FF (sign-off) | +6.551 ps | +4.791 / +3.219 ps (function / shift mode) |
| Detailed route | 0 violations | 0 violations |
| Idle-to-full standard-cell power | 13.9843% at SS, 8.1625% at TT | 14.8478%, 8.5561% |
| `core_clk` insertion, skew, gate spread at SS | 311.2 ps, 43.7 ps, 0.3 ps | 307.8 ps, 45.2 ps, 0.7 ps |
| SLVT share | 10.5% (11,441 of 108,771) | 12.1% |
| Clock-pin slew at TT (sign-off `clocks`), limit 60 ps | 31.39 ps (run 21: 86.5 ps at 6 pins) | passes |
| Total power over the full-load window (sign-off) | 114.518 mW | 114.455 mW |
| Static IR drop, VDD / VSS (sign-off), limit 2% | 0.492% / 0.891% | 0.60% / 0.53% |

Run 22's sign-off (`signoff run signoff/dpd_observer_v3.toml -D v3=build/v3
--record -j 10` at commit `8b45acb`, `runs/22_signoff_excerpt.txt`) wrote its
figures to `runs/signoff.csv`. Its own checks all pass, and `make
v3-handoff` wrote the hand-off set to `build/v3/handoff`, with the abstract,
SDC and power-report checks passing.

## Release 1.0

Run 12 is signed off. `make signoff SIGNOFF_ARGS="--record -j 12"` in a clean
checkout of commit `7b99cef`, with its build folder under `/var/cache` and
every stage at eight threads, ended in `SIGNOFF PASS dpd_observer: 28 passed`
(`runs/12_signoff.rst`, `runs/12_signoff_excerpt.txt`), and its figures are
in `runs/signoff.csv`. The pending list had no row for it.

Every own check and its failing twin passed in the same make (four-state,
scan shift, clock report, power ratio, SLVT share, the hold ECO's check and
the floorplan check).

**Release 1.0 is run 12 at commit `1e8d044`**, the commit that holds run 12's
record. `signoff run signoff/dpd_observer.toml -D build=build/flow --release
-j 12` on run 12's build ended in `SIGNOFF PASS dpd_observer: 29 passed`,
with the record's figures compared (`runs/12_release_excerpt.txt`). The
commits after it leave release 1.0's RTL, testbench, model, constraints and
stage scripts as they were; they add version 2 (below), checks of the
hand-off set, and documents.

Run 12's main figures:

| Figure | Run 12 |
|---|---|
| Setup at SS, function mode (sign-off) | +0.535 ps |
| Hold at FF, both modes (sign-off) | +5.508 ps |
| Slew, capacitance, fanout (`electrical`) | 13 of 13 items pass |
| Register correspondence (`rtl`) | 7 of 7 items pass |
| Idle-to-full standard-cell power | 14.8401% at SS, 8.5392% at TT, limit 15% |
| `core_clk` insertion, skew, gate spread at SS | 306.0 ps, 43.3 ps, 0.7 ps |
| SLVT share | 12.1% |
| Total power over the full-load window (sign-off) | 114.42 mW |

The hand-off set (`make handoff`, in `build/flow/handoff`) holds the GDS,
the L-shaped LEF abstract, Liberty timing models at SS and FF, the netlist,
the SPEF, the SDC of both modes and the clock and power report. Each view was
read back by its tool, the LEF check passes, and both modes' SDCs give
sign-off's worst setup and hold at SS and FF to 0.000 ps. The integration
notes give the ports, budgets, clocks and figures for the level above.

### Run 12

Run 12 adds a hold ECO after the leakage recovery to run 11. Run 11 missed
shift-mode hold at FF by 2.2 ps from the ring node's request into the request
synchroniser, whose cells the recovery had already left on RVT. The ECO swaps
the register that launches such a path to its next slower flavour, which keeps
every wire, and times every mode and corner with the swap before it is
applied: one register (`u_ring_node.request`, L to R) took the path to
+6.0 ps and the worst hold to +5.5 ps, with every other worst slack
unchanged. Stages up to the recovery were kept from run 11's build folder,
whose inputs they share byte for byte. The shift-mode hand-off SDC now carries
`scan_en`'s value on the pins it reaches, so its check passes.

### Run 10

Run 10 (`runs/10_idle_power_and_correspondence.rst`) builds the RTL with the
always-on banks behind local clock gates and with only live bits in the
product registers. Its register correspondence passes on the synthesised
netlist (0 unmatched, 0 differing), and it routed with 0 violations and
+0.2 ps setup after the ECO. It stopped in the leakage recovery's check
step, so it has no views, no sign-off and no power figure. The power ratio at SS is still open (`signoff/pending`
row `power_ratio`); the best tree-stage trial, with the control root delay
that the flow now builds, reads 18.08% at SS and 8.19% at TT before any
leakage recovery.

### Run 11

Run 11 (`runs/11_signoff.rst`) is `make signoff` on run 10's RTL with the
flow that run 10 lacked: the control root delay in the tree stage and a
leakage recovery that keeps every cell on a clock net (run 10's recovery had
taken a tree's dummy load to RVT, which is why its check step stopped). Its
first stages were kept from run 10's build folder, whose inputs they share
byte for byte. It routed with 0 violations, closed function-mode setup at
+0.5 ps and hold at +5.5 ps after the ECO's 27 swaps and the recovery's
15,743, and its idle-to-full standard-cell power ratio is 14.8401% at SS
(idle 4.314 mW, full 29.071 mW) and 8.5392% at TT, both within 15%.
Shift-mode hold at FF misses by 2.2 ps at one endpoint (the ring node's
request into the request synchroniser), which needs a delay cell that the
routed-database ECO does not place; `signoff/pending` lists it under
`slack`, so run 11 was not signed off.

## Release 1.1 (version 2)

Version 2 adds `STATUS` bit 11 `SATURATED`, a sticky bit that every clipped
LMS or RLS coefficient write sets and that software clears by writing 1, and
reads `0x4450_0202` in `IDENTIFICATION` (`doc/interface.rst`, Coefficient
saturation). It is an ECO on release 1.0's routed database: the RTL,
testbench and model changes are the patches in `eco/`, and `make v2` applies
them to a copy, synthesises it, finds the saturators' selects in release
1.0's netlist by function, adds the new cells with every existing cell
locked, routes the touched nets, recovers the one tap's cost by threshold
swaps and writes the ECO's database, GDS and timing in `build/eco`. Its
sign-off configuration is `signoff/dpd_observer_v2.toml`: the same locked
limits, modes, constraints and macros, a `[frozen]` table on release 1.0's
database, and the ECO's own goals.

<img src="runs/layout_v2.png" alt="Routed layout of version 2" width="420">

Run 13 (`runs/13_saturation_eco.rst`) built the ECO in a clean checkout at
commit `5e4b972`, and run 14 (`runs/14_v2_signoff.rst`) signed it off on
that build. `make v2-signoff ECO_SIGNOFF_ARGS="--record -j 12"` in a clean
checkout of commit `4af2379` kept every stage and ended in
`SIGNOFF PASS dpd_observer_v2: 29 passed`, with frozen passing and every goal
met; its figures are the `dpd_observer_v2` rows of `runs/signoff.csv`.
**Release 1.1 is version 2 at commit `d614e29`**, the commit that holds
run 14's record: `signoff run signoff/dpd_observer_v2.toml -D build=build/flow
-D eco=build/eco --release -j 12` in a clean checkout of it ended in `SIGNOFF
PASS dpd_observer_v2: 30 passed`, with the record's figures compared
(`runs/14_v2_signoff_excerpt.txt`). The commits after it leave version 2's
patches and every script and file that its stages read as they were; they
add release 1.2's and release 1.3's builds, run records and documents.

| Figure | Release 1.1 (runs 13 and 14) | Release 1.0 (run 12) |
|---|---|---|
| Cells added, moved, removed, resized | 29, 0, 0, 7 (RVT to LVT) | none (the starting database) |
| Nets rerouted | 198 | none |
| Setup at SS, function mode (sign-off) | +0.613 ps | +0.535 ps |
| Hold at FF, function / shift mode (sign-off) | +4.791 ps / +3.219 ps | +5.508 ps / +5.508 ps |
| Registers proved by `equiv` | 9,294, against the patched RTL's synthesised netlist | 9,282, against release 1.0's synthesised netlist |
| Idle-to-full standard-cell power | 14.8478% at SS, 8.5561% at TT | 14.8401%, 8.5392% |
| `core_clk` insertion, skew, gate spread at SS | 307.8 ps, 45.2 ps, 0.7 ps | 306.0 ps, 43.3 ps, 0.7 ps |
| SLVT share | 12.1% (13,123 of 108,114) | 12.1% |
| Total power over the full-load window (sign-off) | 114.455 mW | 114.42 mW |
| Static IR drop, VDD / VSS | 0.60% / 0.53% | 0.60% / 0.53% |

Setup at SS on the paths through each tapped net, in ps (run 13's
touched-path reports; "routed" is before the recovery's swaps):

| Tap | Release 1.0 | Routed | Release 1.1 |
|---|---|---|---|
| LMS real, above / below the range | 48.1 / 36.9 | 45.8 / 34.3 | 45.8 / 34.3 |
| LMS imaginary, above / below | 49.4 / 46.2 | 47.3 / 46.1 | 56.5 / 53.9 |
| RLS real, above / below | 28.6 / 19.8 | 28.5 / 19.9 | 28.5 / 19.9 |
| RLS imaginary, above / below | 6.8 / 9.0 | 2.2 / 10.9 | 6.9 / 10.9 |
| LMS, RLS write enable | 365.5, 419.3 | 349.3, 400.4 | 349.3, 400.4 |
| Solver gate enable | 526.9 | 470.4 | 470.4 |

Every own check passes on the ECO's database (four-state, scan shift through
all 16 chains, clock report, power ratio, SLVT share, floorplan check, each
with its failing twin, and the patch check's failing twin `make
v2-patch-fails`). `make v2-handoff` built the hand-off set of release 1.1 in
`build/eco/handoff`: the abstract is byte for byte release 1.0's, no timing
model table moved by more than 3.2 ps, and the scan chains grew by twelve
flops, so tester patterns must be generated again (integration notes,
Release 1.1). Release 1.0 is unchanged: `make v2-release` keeps all 36 of
its stages, and its RTL, testbench, model, constraints and stage scripts are
those of commit `1e8d044`.

Still open in release 1.1: two hold endpoints lie under release 1.0's 5 ps
margin (+4.791 and +3.219 ps at FF; sign-off's limit is 0), since the
rerouted leaves that carry the new flops arrive later; the edit session ranks
the taps with slacks read before the parasitics; the saturation scripts
repeat parts of the release's scripts. Both releases share the open points
below.

## Release 1.2 (power recovery, stopped)

Release 1.2 was version 2 built again through the whole flow for lower
leakage, to at most 13.0% idle-to-full standard-cell power at SS with every
other target held (specification, Release 1.2: power recovery). `lp.mk`
builds it in `build/lp` with release 1.0's stage scripts and stages of its
own (`flow/lp_*.tcl`), and `signoff/dpd_observer_v2_lp.toml` is its sign-off
configuration. It is stopped and not signed off: run 19 met every power
target but missed shift-mode hold at FF by 2.6 ps, and run 20's hold delay
cell stopped in its incremental detailed route. Its stages and checks stay
in the tree as they ran at commit `39ac02b`, outside release 1.3's build and
CI. Release 1.3 takes one of its results, the 5 ps recovery margin.

| Run | What | Ratio SS / TT | Idle / full at SS (mW) | Result |
|---|---|---|---|---|
| 15 | Breakdown of release 1.1 and the recovery margin (`runs/15_power_breakdown.rst`) | 14.8478% / 8.5561% (release 1.1) | 4.320 / 29.096 | SLVT logic 1.216 of 2.236 mW of leakage at SS idle, 9,577 such cells with 25 ps to spare; margin 5 ps |
| 16 | Attempt 1: recovery at 5 ps, second recovery, registers, on release 1.0's routed database (`runs/16_attempt_recovery.rst`) | 13.0427% / 8.3063% | 3.655 / 28.022 | misses 13.0% by 0.043 points; setup +0.4 ps, hold +12.1 / +5.7 ps at FF, 7.8% SLVT |
| 17 | Attempt 2: release 1.2's build mapped without SLVT, routed (`runs/17_attempt_mapping.rst`) | not yet measured | not yet measured | routed with 0 violations; the timing ECO took -41.2 ps at 214 endpoints to +1.0 ps with 1,775 swaps, 12.78% SLVT before any recovery (release 1.0: 23.64%); recovery leakage at SS 0.959 mW after the second recovery against attempt 1's 1.125 mW; setup +2.0 ps, hold +9.5 ps at FF in both modes, 5,145 SLVT cells; fails the synchroniser check (three write-pointer second stages taken to SLVT by the repairs); power ratio not yet measured |
| 18 | Attempt 3: attempt 1 with the leaf buffers outside the regional trees to LVT (`runs/18_attempt_leaves.rst`) | 12.7771% / 8.2257% | 3.570 / 27.937 | meets both ratio targets and both full-load bounds on release 1.0's netlist; insertion 309.1 ps at SS, skew 42.9 ps, 7.6% SLVT |
| 19 | Attempt 4: release 1.2 built from version 2's sources with the release's mapping and every recovery stage (`runs/19_release_build.rst`) | 12.3968% / 7.8481% | 3.427 / 27.648 | routed with 0 violations; timing ECO -6.2 ps to +0.8 ps with 89 swaps; recovery-session leakage at SS 1.9624 to 1.0918 mW after both recoveries (attempt 1: 2.0024 to 1.1248); 6,133 registers and 149 leaf buffers swapped; meets every power target (TT full 32.799 mW); misses shift-mode hold at FF by -2.6 ps at one synchroniser input (`u_request_sync.stage_1`), which the swap-only hold ECO cannot mend; setup +1.2 ps, function-mode hold +6.6 ps at FF; fails the synchroniser check (one write-pointer second stage taken to SLVT by the release's setup repair after the tree) |
| 20 | Attempt 5: run 19 with the repairs after the tree and at global route run by a wrapper that bars the synchroniser cell's other flavours, a slew pass in the register and leaf steps, and hold delay cells on the routed database (`runs/20_release_build.rst`) | not yet measured | not yet measured | every wrapped stage kept the 26 stages' cells; routed with 0 violations in 1 h 42 min; timing ECO -5.8 ps to +0.1 ps with 52 swaps; recovery-session leakage at SS 1.9603 to 1.0891 mW after both recoveries; 6,152 registers (2 given back for slew) and 149 leaf buffers swapped; the hold delay step put one HB1 in RVT before `u_request_sync.stage_1/D` (shift mode at FF, -1.78 to +10.70 ps in its choosing session); its incremental detailed route stopped after an hour with DRT-1231 on a pin that the edit had not touched, so the finish, timing, power ratio and own checks of run 20 are not yet measured |

## Open points

None is a sign-off miss. The pending list is empty.

- Releases 1.1 and 1.3 carry the abort fault of review row V3, which
  version 4 mends. Release 1.3's hand-off set has not been compared view by
  view with release 1.1's (`scripts/handoff_compare.py`), because release
  1.1's build folder is not on this machine; release 1.4's set is compared
  with release 1.3's.
- Mutants: 28 of 30 are caught (18 of 20 in control) in release 1.0 and in
  version 3 alike. Survivors 2, 25, 92 and 98 are argued in the testbench
  guide, without a new test. Version 4's draw leaves 2, 25 and 91 (version
  3's 92) and sets one aside by rule, with 19 of 20 caught in control logic.
- Release 1.4's shift-mode hold at FF rests on one capture register taken to
  RVT, with 0.6 ps left at `obs_core_reset_delay_n[0]` from `scan_in[13]`
  in the flow's timing (0.036 ps in the hand-off SDC check's session). Its
  timing ECO moved two solver clock leaves to RVT, so their 40 registers are
  clocked later, and the solver region's latest arrival at SS is 298.0 ps.
  The skew at SS, 58.7 ps (release 1.3: 43.7 ps), lies between the capture
  region's latest arrival (322.4 ps) and the control region's earliest
  (267.3 ps). Both wrappers work on swaps only, so a miss that a swap cannot
  reach still needs a new run.
- `rtl` proves every register's next state but two compare points
  (`u_basis_generator.fourth_carry[29]` and `[3]`), which rest on 64 random
  runs of 20,000 cycles. The command says so in a note, in run 12 and in
  run 14. On version 3 (runs 21 and 22) 17 compare points rest on those runs,
  `u_rls_update.length_bit[0]` among them.
- The kit has no LVS deck and no antenna rules. LVS traces metal and vias to
  the cells' pins without extracting devices, and DRC runs on 89 of the die's
  441 windows, with the markers of the 17 rules that stock blocks break too
  left unjudged.
- The banks have only a typical Liberty view, so their timing, clock
  insertion, power and the IR drop are estimates (integration notes,
  Estimates).
- The idle-to-full power ratio at SS is 0.15 points under its 15% limit in
  release 1.1 (0.16 in release 1.0).
- Version 3's matrix is positive definite, apart from the rounding of its
  entries, only while ``a d`` exceeds ``R01I^2 + R01Q^2``. Without
  regularisation the floored sums of a clean tone break that in most blocks
  (the case `tone_no_regularization`), and P is then the clamped
  determinant's adjugate, scaled as a whole.
- The hold ECO's choice (the release's `flow/hold_eco.tcl`, and the capture
  registers of `flow/v4_hold_eco.tcl`) does not bar the synchroniser stages
  and does not check slew. A stage that launched a hold
  miss would be swapped, and only the synchroniser check and sign-off's
  `electrical` check would show it.
- Release 1.2's open items stay in its run records (runs 19 and 20).

## Targets and results

Figures are release 1.0's and come from run 12 unless the last column says
otherwise. Its stages up to the leakage recovery were kept from run 11's
build, since their inputs are the same. Release 1.1's figures are in its
section above, and release 1.3's and release 1.4's in their sections and the records of runs 22
and 23.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Capture time (`bench_capture_cycles`) | at most 12,300 cycles | 12,139 | run 12 (sign-off) |
| Setup slack at SS, placed, ideal clocks | at least -47 ps (5% of the period) | +0.3 ps, no violating endpoint | run 12 |
| Setup slack at SS after the tree / after its repair / at global route | (none; sign-off wants 0 routed) | -34.0 ps / +19.9 ps / -0.5 ps at 2 endpoints | run 12 |
| Setup slack, routed, extracted, both modes | at least 0 | +0.535 ps at SS in function mode (-4.7 ps at 12 endpoints before the ECO's 27 swaps); +4,618.992 ps in shift mode | run 12 (sign-off) |
| Hold slack, routed, both modes, every corner | at least 0 | +5.508 ps at FF and +34.884 ps at SS in both modes (shift mode at FF -2.23 ps before the hold ECO's one swap) | run 12 (sign-off) |
| Slew, capacitance, fanout | Liberty limits | `electrical` passes 13 of 13 items | run 12 (sign-off) |
| Register correspondence with the RTL (`rtl`) | every register | passes 7 of 7 items | run 12 (sign-off) |
| Cells | 101,000 planned (the first plan's 50,000 was an estimate) | 101,156 after synthesis (sign-off `synth_cells` 101,138), 108,085 placed | run 12 |
| Outline | at most 42,110 um2 | 42,107 um2 (205.2 by 205.2 um) | run 12 (sign-off) |
| Utilisation over the L at the start of placement | 54% | 53.51% | run 12 |
| SLVT share | at most 32% | 12.1% (13,123 of 108,085 cells) | run 12 |
| `core_clk` insertion delay, flops and memories | at most 350 ps at SS and FF | 306.0 ps flops, 301.7 ps memories at SS; 210.0 ps and 206.0 ps at FF | run 12 |
| `core_clk` skew | at most 80 ps | 43.3 ps (SS), 31.8 ps (FF) | run 12 |
| Spread of the four gates' arrivals | at most 25 ps | 0.7 ps (SS), 0.8 ps (FF) | run 12 |
| Port register skew (sign-off `clocks`) | 5% of the period, 47.05 ps | passes 16 of 16 items | run 12 (sign-off) |
| Idle to full standard-cell power | at most 15% at SS and TT | 8.5392% at TT (idle 2.869 mW, full 33.603 mW), 14.8401% at SS (idle 4.314 mW, full 29.071 mW); run 9: 13.70% and 19.41% | run 12 |
| Testbench | BENCH PASS in every run | 18 of 18 items pass | run 12 (sign-off) |
| Coverage | 90% of lines and branches | 99.53% of lines, 98.84% of branches | run 12 (sign-off) |
| Mutants | 85% overall, 70% in control | 93.3% (28 of 30), 90% in control (18 of 20) | run 12 (sign-off) |
| Four-state simulation after reset | no unknown control output | passes | run 12 |
| Scan shift through all sixteen chains | every chain | 16 of 16 on the routed netlist | run 12 |
| DRC, LVS, routing, equivalence, crossings, gate-level simulation | clean | pass in sign-off (DRC in the rules that stock blocks meet, on a sample of 89 of 441 windows; LVS by connectivity; the kit has no antenna rules) | run 12 (sign-off) |
| Static IR drop, total power | 2% per rail | 0.60% (VDD), 0.53% (VSS); 114.42 mW over the bench's full-load window | run 12 (sign-off) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file. SRAMs, clock gates, clock muxes and synchronisers sit behind wrappers |
| `tb/` | Self-checking top-level testbench and its guide |
| `model/` | Bit-exact reference model, transmitter model, case generator and the model's self-check |
| `tests/cases/` | Test inputs generated by `model/make_cases.py` and the broken floorplan case; version 2's cases in `v2/`, version 3's results of every case and its own cases in `v3/`, version 4's case in `v4/` |
| `tests/four_state/`, `tests/scan_shift/`, `tests/power/`, `tests/models/` | Own checks: four-state simulation, scan shift simulation, power ratio, and the cell and memory models they share |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `eco/`, `v3/`, `v4/` | Version 2's patches to release 1.0's sources, version 3's patches on top of them, and version 4's on top of those |
| `flow/` | Yosys and OpenROAD scripts, one per stage, to the GDS and the hand-off views |
| `scripts/` | Floorplan and scan check, SLVT share, clock report, power ratio, CI driver |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, floorplan, flow, integration notes and the design review table |
| `runs/` | Table of runs, run records, report excerpts and the layout pictures |

## Tools

The project needs the machine's EDA tools: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU
make, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only its SIGNOFF PASS
counts as signed off.

## Commands

The test command, which CI runs:

    make ci

It checks version 4, the design of release 1.4. It makes version 4's copy of
the sources (`make v4-source`), checks the release cases, version 2's cases,
and version 3's and version 4's results against their generators, runs the
release model's and version 4's model check (each also with every damaged
part) and version 4's four-state simulation (also without a reset), runs
`signoff run signoff/dpd_observer_v4.toml --only lock,design,bench,coverage,mutants`
on the copy, and takes version 4 through global placement with the floorplan
and scan check, its failing twin and `signoff run --early` on the placed
database (`make v4-ci-flow`).

Release 1.4's build runs release 1.3's targets (`v3.mk`) with version 4's
settings, and uses none of version 2's saturation ECO stages (`make v2`,
`flow/saturation_*`) and of release 1.2's stages only its stage wrapper
(`flow/lp_wrap.tcl`) and its synchroniser check. CI no longer runs the
others, release 1.0's own function and flow checks, version 2's bench or
version 3's bench and flow. They stay in the tree as they ran: CI ran
release 1.0's and version 2's checks last at commit `39ac02b` and version 3's
at `edfb7b2`. Release 1.0 is signed off at `1e8d044`, release 1.1 at
`d614e29` and release 1.3 at `1553dac`.

Other targets:

| Target | Does |
|---|---|
| `make synth` ... `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make recover`, `make hold-eco`, `make final`, `make gds` | Flow stages into `build/flow` (`BUILD=`, `MULTIPLIER_COUNT=`), each at eight threads |
| `make views` | Views in `BUILD/views`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC of both modes |
| `make handoff` | The hand-off set in `BUILD/handoff` from a routed build, each view read back by its tool, with the clock and power report (see the integration notes) |
| `make signoff` | Every stage to the views, the full `signoff run` on that build, then the own checks below |
| `make bench`, `make coverage`, `make mutants` | The sign-off tool's function checks, each into its own folder |
| `make four-state`, `make scan-shift`, `make clock-report`, `make power-ratio`, `make slvt-share`, `make check-floorplan` | Own checks, each with a `-fails` twin that must fail on a bad input |
| `make hold-eco-check-fails` | The hold ECO's check on a swap that slows the worst setup path, which must fail |
| `make v2` | Version 2: release 1.0 kept or rebuilt in `build/flow`, then the saturation ECO's stages in `build/eco` (`ECO_BUILD=`) |
| `make v2-bench`, `make v2-subset`, `make v2-signoff` | The version 2 configuration's bench, its first sign-off subset, and its full sign-off with every own check on the ECO database |
| `make v2-own-checks`, `make v2-patch-fails`, `make v2-handoff` | The own checks on the ECO database, the patch check's failing twin, and the hand-off set of version 2 |
| `make handoff-report-fails` | The hand-off report's power check on a power report of another build, which must fail |
| `make v3` | Release 1.3 in `build/v3` (`V3_BUILD=`): version 3's copy (`v3-source`: release 1.0's sources, version 2's patches, then `v3/*.patch`), synthesis of the copy, and every release stage to the GDS with a 5 ps recovery margin, the tree and global-route stages through `flow/v3_wrap.tcl` |
| `make v3-synchronisers` | The 26 synchroniser and reset-synchroniser stages on their synthesised cell in the final netlist and in no swap list, with a `-fails` twin |
| `make v3-cases`, `make v3-model-check`, `make v3-bench`, `make v3-ci-flow` | Version 3's results against its generator, its model check and its failing faults, sign-off's lock, design and bench on the copy, and CI's part of the flow |
| `make v3-signoff`, `make v3-own-checks`, `make v3-handoff` | Release 1.3's full sign-off on `signoff/dpd_observer_v3.toml` with every own check, the own checks alone, and its hand-off set |
| `make v4`, `make v4-NAME` | Release 1.4 in `build/v4` (`V4_BUILD=`): `make v3` and `make v3-NAME` with version 4's patches (`v4/*.patch`) after version 3's, `signoff/dpd_observer_v4.toml` and the case folders `v3` and `v4`, for NAME in `source`, `cases`, `model-check`, `bench`, `synth`, `place`, `tree`, `global-route`, `route`, `final`, `ci-flow`, `own-checks`, `synchronisers`, `signoff` and `handoff` |
| `make lp` | Release 1.2 in `build/lp` (`LP_BUILD=`): version 2's copy, synthesis (`LP_MAPPING_FLAVOURS`, the release's three flavours), the release's stages to the timing ECO (the repairs after the tree and at global route through `flow/lp_wrap.tcl`, which bars the synchroniser cell's other flavours), both recoveries, registers and leaf buffers, the hold ECO, hold delay cells on the routed database, the finish and the GDS |
| `make lp-signoff`, `make lp-own-checks`, `make lp-handoff` | Release 1.2's full sign-off with every own check, the own checks alone, and its hand-off set |
| `make lp-power-ratio`, `make lp-clock-compare`, `make lp-synchronisers`, `make lp-timing-floor` | Release 1.2's power targets, its insertion against release 1.1's, the synchroniser stages' cells, and its finished timing against the floors (setup 0 ps, hold 0 ps at SS and 5 ps at FF, both modes), each with a `-fails` twin |
| `make lp-wrap-fails` | The stage wrapper on a script that moves a synchroniser stage, which it must stop |

`build/` is created by the flow. A stage runs again only when the content
of its inputs changes. The digest also holds the input's path, so a stage
runs again in another build folder.

## Timing across levels

The block has one level, so the flat timing that sign-off reads is already
the whole design's timing.
