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

<img src="runs/layout_route.png" alt="Routed layout of run 11" width="420">

## Release 1.0

**The block is not signed off, and release 1.0 was not made.** Run 11
(below) is the newest build: its sign-off passes `electrical`, its power
ratio meets 15% at SS and TT, and it misses shift-mode hold at FF by 2.2 ps at
one endpoint, so `--release` was not run. The last full sign-off before it
is run 9 (`build/flow-r9`), which was
built from commit `ef8febd` by `make signoff BUILD=build/flow-r9` at eight
threads: every stage from synthesis to the views, the full `signoff run` in
both modes, and the own checks. Sign-off passed 26 checks, setup and hold in
both modes at SS, TT and FF among them (`slack`, 48 of 48 items), and left
two:

- `electrical` failed with 69 pins over the 0.32 ns slew limit (worst
  0.344 ns). The leakage recovery had swapped weak inverters of fanout 5 to
  13 to RVT. The recovery now undoes such swaps (a slew step, commit after
  `ef8febd`). Run 9b applied the mended recovery to run 9's routed
  database: no pin stayed over the limit in the flow's report (7 swaps
  undone, 2 drivers one flavour faster), timing was unchanged (+0.4 ps setup
  at SS, +9.6 ps hold at FF in both modes), and it reached the views. No
  sign-off was run on run 9b.
- `rtl` stays open: 65 of 9,511 registers are unmatched behind 133 RTL
  registers that synthesis removes as constant or unused. Three attempts
  are recorded, and `signoff/pending` lists the item.

The idle-to-full power ratio meets 15% at TT and misses it at SS, where
leakage is 6.5 times higher; the figures are in the table below.
`runs/09_closure.rst` gives the run, and `runs/runs.rst` every run.

### Run 10

Run 10 (`runs/10_idle_power_and_correspondence.rst`) builds the RTL with the
always-on banks behind local clock gates and with only live bits in the
product registers. Its register correspondence passes on the synthesised
netlist (0 unmatched, 0 differing), and it routed with 0 violations and
+0.2 ps setup after the ECO. It stopped in the leakage recovery's check
step, so it has no views, no sign-off and no power figure, and release 1.0
stays at run 9 above. The power ratio at SS is still open (`signoff/pending`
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
`slack`. So run 11 is not signed off either, and release 1.0 stays at run 9.

## Targets and results

Figures come from the run named in the last column. Run 9 is the last run
that a full sign-off judged; run 11 is the current RTL on the frozen outline.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Capture time (`bench_capture_cycles`) | at most 12,300 cycles | 12,139 | run 9 (sign-off) |
| Setup slack at SS, placed, ideal clocks | at least -47 ps (5% of the period) | +0.5 ps, no violating endpoint | run 9 |
| Setup slack at SS after the tree / after its repair / at global route | (none; sign-off wants 0 routed) | -35.1 ps / +20.1 ps / +0.1 ps, no violating endpoint | run 9 |
| Setup slack at SS, routed, extracted | at least 0 | +0.5 ps (corner timing); -4.7 ps at 12 endpoints before the ECO's 27 swaps. Run 9: +0.39 ps in sign-off | run 11 |
| Hold slack, routed, both modes, every corner | at least 0 | function mode +5.5 ps (FF), +34.9 ps (SS); shift mode -2.2 ps at 1 endpoint (FF), not met, +34.9 ps (SS). Run 9: +9.62 ps in sign-off | run 11 (corner timing) |
| Slew, capacitance | Liberty limits | 69 pins over 0.32 ns (worst 0.344 ns), not met | run 9 (sign-off) |
| Register correspondence with the RTL (`rtl`) | every register | 0 unmatched, 0 differing, 2 undecided points on random runs (run 10's synthesised netlist, which run 11 keeps); run 9: 65 of 9,511 unmatched | run 10 |
| Cells | 101,000 planned (the first plan's 50,000 was an estimate) | 101,126 after synthesis (sign-off `synth_cells` 1.0111e5) | run 9 |
| Outline | at most 42,110 um2 | 42,107 um2 (205.2 by 205.2 um) | run 9 (sign-off) |
| Utilisation over the L at the start of placement | 54% | 53.62% | run 9 |
| SLVT share | at most 32% | 12.1% after the ECO and the leakage recovery (limit check passes) | run 11 |
| `core_clk` insertion delay, flops and memories | at most 350 ps at SS and FF | 306.0 ps flops, 301.7 ps memories at SS; 210.0 ps and 206.0 ps at FF (routed, extracted) | run 11 |
| `core_clk` skew | at most 80 ps | 43.3 ps (SS), 31.8 ps (FF) | run 11 |
| Spread of the four gates' arrivals | at most 25 ps | 0.7 ps (SS), 0.8 ps (FF) | run 11 |
| Port register skew (sign-off `clocks`) | 5% of the period, 47.05 ps | passes | run 9 (sign-off) |
| Idle to full standard-cell power | at most 15% at SS and TT | 8.5392% at TT (idle 2.869 mW, full 33.603 mW), 14.8401% at SS (idle 4.314 mW, full 29.071 mW), met (run 9: 13.70% and 19.41%) | run 11 |
| Testbench, twelve runs | BENCH PASS | 12 of 12 pass | run 9 (sign-off) |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | run 9 (sign-off) |
| Mutants | 85% overall, 70% in control | 27 of 30, 18 of 20 in control | run 9 (sign-off) |
| Four-state simulation after reset | no unknown control output | passes | run 11 |
| Scan shift through all sixteen chains | every chain | 16 of 16 on the routed netlist | run 11 |
| DRC, LVS, routing, equivalence, crossings, gate-level simulation | clean | pass in sign-off (DRC in the rules that stock blocks meet, LVS by connectivity; the kit has no antenna rules) | run 9 (sign-off) |
| Static IR drop, total power | 2% per rail | pass in sign-off (`ir`, `power`: 115.25 mW over the bench's full-load window) | run 9 (sign-off) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file. SRAMs, clock gates, clock muxes and synchronisers sit behind wrappers |
| `tb/` | Self-checking top-level testbench and its guide |
| `model/` | Bit-exact reference model, transmitter model, case generator and the model's self-check |
| `tests/cases/` | Test inputs generated by `model/make_cases.py` and the broken floorplan case |
| `tests/four_state/`, `tests/scan_shift/`, `tests/power/`, `tests/models/` | Own checks: four-state simulation, scan shift simulation, power ratio, and the cell and memory models they share |
| `constraints/` | `func.sdc` and `shift.sdc` |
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

It checks the generated cases against their generator, runs the model's
self-check and the four-state simulation (each also on a bad input), runs
`signoff run signoff/dpd_observer.toml --only lock,design,bench,coverage,mutants`,
and takes the flow through global placement with its checks, the floorplan
and scan check and `signoff run --early` on the placed database.

Other targets:

| Target | Does |
|---|---|
| `make synth` ... `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make recover`, `make final`, `make gds` | Flow stages into `build/flow` (`BUILD=`, `MULTIPLIER_COUNT=`), each at eight threads |
| `make views` | Views in `BUILD/views`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC of both modes |
| `make handoff` | The hand-off set in `BUILD/handoff` from a routed build, each view read back by its tool, with the clock and power report (see the integration notes) |
| `make signoff` | Every stage to the views, the full `signoff run` on that build, then the own checks below |
| `make bench`, `make coverage`, `make mutants` | The sign-off tool's function checks, each into its own folder |
| `make four-state`, `make scan-shift`, `make clock-report`, `make power-ratio`, `make slvt-share`, `make check-floorplan` | Own checks, each with a `-fails` twin that must fail on a bad input |

`build/` is created by the flow. A stage runs again only when the content
of its inputs changes. The digest also holds the input's path, so a stage
runs again in another build folder.

## Timing across levels

The block has one level, so the flat timing that sign-off reads is already
the whole design's timing.
