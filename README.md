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

![Routed layout](runs/layout_route.png)

**Status: not signed off.** Run 8 rebuilds the frozen RTL from the
committed files (its placement repeats run 7's exactly: +2.4 ps at the slow
corner with ideal clocks, against the target of -47 ps), routes it with no
violation, and closes setup to -12.0 ps at two endpoints with a
threshold-voltage ECO on the routed database (-93.1 ps before it). The full
`signoff run` on its GDS, in both modes, passed 20 checks, DRC, LVS,
routing, crossings and equivalence among them. Six more (`gatesim`, `grid`,
`power`, `ir`, `clocks`, `record`) passed every item but their pending
rows, which had outlived their misses and are now removed. Three checks
stay open: `slack` (setup -12.0 ps; hold -3.0 ps in the functional mode and
-32.1 ps in the shift mode), `rtl` (register correspondence with the RTL,
held up by the naming of one register array) and `electrical` (8 pins at
0.337 ns at most against a 0.32 ns slew limit). `signoff/pending` lists
each with its figure, and `runs/08_rebuild_and_timing_eco.rst` gives the
run.

**RTL freeze** is declared from run 7 on (record `runs/07_placement_mapping_per_unit.rst`):
the placed target is met, the bench, coverage and mutants pass, and the
remaining setup misses come from wires. A later RTL change needs a reason from
a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column; each run's record in
`runs/` says which RTL and scripts it used. Run 5 is the routed build of the
earlier RTL; runs 7 and 8 are the current RTL, and run 8 is its routed,
signed-off build. Bench figures are from the commit that carries this table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Capture time (`bench_capture_cycles`) | at most 12,300 cycles | 12,139 | bench `+test=workload` |
| Setup slack at SS, placed, ideal clocks | at least -47 ps (5% of the period) | +2.4 ps, no violating endpoint | run 7 |
| Setup slack at SS after the tree / at global route | (none; sign-off wants 0 routed) | -36.6 ps / -71.4 ps (TNS -18.5 ns) | run 8 |
| Setup slack at SS, routed, extracted | at least 0 | -12.0 ps at 2 endpoints after the ECO (-93.1 ps before it), not met; run 7: -80.3 ps | run 8 (sign-off) |
| Hold slack, routed, every corner | at least 0 | functional mode -3.0 ps (FF, memory write data) and -2.4 ps (SS, a scan input); shift mode -32.1 ps (FF, 135 endpoints), not met | run 8 (sign-off) |
| Cells | about 50,000 (planned 100,000 in the limits) | 101,027 after synthesis (sign-off counts 101,009) | run 8 |
| Utilisation over the L at the start of placement | 54% | 53.59% (54.22% placed) | runs 7, 8 |
| SLVT share | at most 32% | 25.4% routed, after the ECO | run 8 |
| `core_clk` insertion delay, flops and memories | at most 350 ps at SS and FF | 309.4 ps flops, 309.3 ps memories (SS, routed, extracted) | run 8 |
| `core_clk` skew | at most 80 ps | 42.0 ps (SS), 40.6 ps (FF), routed, extracted | run 8 |
| Spread of the four gates' arrivals | at most 25 ps | 0.6 ps (SS and FF) | run 8 |
| Port register skew (sign-off `clocks`) | 5% of the period, 47.05 ps | passes (run 7: 57.0 ps for `obs_clk`) | run 8 (sign-off) |
| Idle to full standard-cell power | at most 15% | 14.99% (idle 5.36 mW, full 35.75 mW, standard cells, TT, routed netlist with extracted parasitics); at the limit | run 8 |
| Testbench, twelve runs | BENCH PASS | 12 of 12 pass | `make bench` |
| Coverage | 90% of lines and branches | 99.3% lines, 99.4% branches | `make coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `make mutants` |
| Four-state simulation after reset | no unknown control output | passes | `make four-state` |
| Scan shift through all sixteen chains | every chain | 16 of 16 on the routed netlist | run 8 |
| DRC, LVS, routing, equivalence, crossings, gate-level simulation | clean | pass in sign-off (DRC in the rules that stock blocks meet, LVS by connectivity; the kit has no antenna rules) | run 8 (sign-off) |
| Static IR drop, total power | 2% per rail | pass in sign-off (`ir`, `power`: 116.6 mW over the bench's full-load window) | run 8 (sign-off) |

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
| `make synth` ... `make place`, `make cts`, `make global-route`, `make route`, `make final`, `make gds` | Flow stages into `build/flow` (`BUILD=`, `THREADS=`, `MULTIPLIER_COUNT=`) |
| `make views` | Hand-off views in `BUILD/views`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC of both modes |
| `make signoff` | Every stage to the views, the full `signoff run` on that build, then the own checks below |
| `make bench`, `make coverage`, `make mutants` | The sign-off tool's function checks, each into its own folder |
| `make four-state`, `make scan-shift`, `make clock-report`, `make power-ratio`, `make slvt-share`, `make check-floorplan` | Own checks, each with a `-fails` twin that must fail on a bad input |

`build/` is created by the flow. A stage runs again only when the content
of its inputs changes.

## Timing across levels

The block has one level, so the flat timing that sign-off reads is already
the whole design's timing.
