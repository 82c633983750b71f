# Eulytite-DPP

Eulytite-DPP (`eulytite_dpp`) is the four-channel adaptive pulse processor of a germanium clover
spectrometer chip. It takes four ADC channels of 14-bit samples at 75 MS/s, finds pulses with three
trigger filters, measures each pulse's energy with a finite-cusp optimum filter whose weights a Levinson
solver recomputes from the measured noise, and sends one 64-bit record per pulse on a valid/ready stream.
It is built flat in sky130A (sky130_fd_sc_hd and ten sky130_sram_macros) at 75 MHz on an L-shaped outline.

![Final layout at one lane: macros hatched, cell density in orange, the notch at the northeast](runs/final.png)

The block is **not signed off**. The first full pass has run: the one-lane netlist is placed on the
designed floorplan, clocked by a hand-built trunk and hub with generated trees below it, repaired,
routed, filled and streamed to GDS, and `make signoff` has run the sign-off command and the project's own
checks on it. The sign-off command's verdict is `SIGNOFF OPEN`: 22 checks pass, and routing, antennas,
DRC, LVS, slack, clocks and electrical fail, each listed in `signoff/pending` and below. The RTL is frozen at commit
`c3589d5` (`runs/rtl_freeze.rst`).

## Targets and results

Figures come from the runs named, on the RTL of commit `c3589d5` (`LANES` = 1). Layout figures come from
`make signoff` at commit `c1d1cc2` (`build/flow4`, see `runs/signoff.rst`). Figures that rest on
the SRAMs' typical-only view are estimates.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Testbench, twelve runs against the reference model | pass | pass, 16 of 16 items | `make bench-check` |
| Fast trigger latency, pin to pin | at most 9 cycles | 9 cycles | `FIGURE trigger_latency`, `+test=workload` |
| Solver refresh of a 128-sample class | at most 50,000 cycles | 33,306 cycles | `FIGURE solve_cycles`, `+test=workload` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | `make bench-check` (commit `d8b2347`) |
| Coverage, lines / branches | 90% / 90% | 99.4% / 97.5% | `make bench-check` (commit `d8b2347`) |
| No control output unknown after reset (four-state) | pass | pass | `make fourstate` in `make signoff` |
| Scan shift flushes every chain | pass | pass: eight chains of 1,431 to 1,437 and 123 flops on the routed netlist | `make scan-flush` in `make signoff` |
| Planned size | about 38,000 cells | 77,803 logic cells (0.61 mm² with scan flops) | `runs/trial_synthesis.rst` |
| Starting utilization over the L, scan flops and taps in | 46% | 45.90% (49.75% in the final layout) | `make ci-flow`, `scripts/check_floorplan.tcl` |
| Setup at ss, hold at ss and ff, after the trees and repair, before routing | no negative slack | +0.167 ns setup, +0.179 / +0.028 ns hold | `runs/cts_trunk.rst` |
| Setup at ss, hold at ss and ff, on global routes | no negative slack | +0.134 ns setup, +0.197 / +0.021 ns hold | `runs/route.rst` |
| Setup and hold, routed and extracted, both modes | no negative slack | setup **-1.019 ns** at ss (6 endpoints); hold **-0.263 ns** at ss, **-0.145 ns** at ff (3 and 12 endpoints) | `make signoff` |
| Clock insertion delay / skew, `clk` at ss | 3.5 ns / 0.6 ns | **4.66 ns** / **1.30 ns** routed (4.14 / 0.45 ns before routing) | `scripts/clock_report.tcl` on the final database |
| Clock insertion delay / skew, `clk` at ff | 3.5 ns / 0.6 ns | 2.38 ns / **1.16 ns** routed (1.73 / 0.34 ns before routing) | `scripts/clock_report.tcl` on the final database |
| Routing, antennas | clean | **33,777** router violations, **80** nets over the antenna ratio | `runs/route.rst`, `make signoff` |
| Static IR drop per rail | 3% | 0.69% VPWR, 0.71% VGND at 145 mW (typical corner, estimate) | `make signoff` |
| DRC, LVS | clean | DRC: **3,456** markers over 12 rules, most of them met1 to met3 spacing; LVS: **114 shorts** between nets | `make signoff` |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the
implementation plan (`doc/implementation.rst`), the design review table (`doc/design_review.rst`), the
full-size RTL (frozen), the bit-exact reference model, the self-checking testbench with its generated
cases, mutants and coverage in CI, the four-state reset check, the scan shift flush, the SDC of both
modes, and the flow from synthesis to GDS with `make signoff` around it.

Open, each listed in `signoff/pending` with its figure:

- The clock tree's insertion delay at the slow corner is 4.66 ns on the routed tree (4.14 ns before
  routing) against 3.5 ns, after five different trees (`runs/cts_trunk.rst`). What limits it is the
  depth that the gated domains and the register roots need over a 3.5 by 2.3 mm die at 0.4 to 0.55 ns
  a level. The skew limit was met before routing (0.45 ns) and is missed after it (1.30 ns). The latest
  sink is then an SRAM clock pin, and the SRAMs' clock pins spread from 3.61 to 4.66 ns; the cause was
  not traced further.
- Detailed routing does not converge in the time a pass allows: rounds 0 to 10 left 1,852 violations, and
  the route that follows antenna repair started again from scratch and ended with 33,777 after its six
  rounds (`runs/route.rst`). The routing, antenna, DRC and LVS checks fail with it.
- Timing after routing: setup -1.019 ns at ss on six endpoints, the worst from the memory arbiter into
  the register port's read data; hold -0.263 ns at ss and -0.145 ns at ff, the worst on scan-in and
  scan paths. No ECO round has run on the routed database.
- Electrical: one tie cell drives the constant mask bits of the RAMs across the die (82 pins on one net),
  which gives up to 8.4 ns of slew on those pins; tie cells are not split by load yet. Fifteen logic
  outputs exceed their capacitance limit, by up to 225 fF against 48 fF.
- Clocks: 273 register clock pins have up to 169 ps of slew at the typical corner against 150 ps, and six
  port registers lie up to 0.76 ns from the mean arrival against 0.5 ns.
- The cell count is about twice the plan's 38,000, while the area is close to the plan (see
  `runs/trial_synthesis.rst`).
- The reference model does not count queue slots held by decided pulses that wait for the energy
  engine, which the specification and RTL do, so a run with five or more pulses of one channel inside the
  decision window could differ in which pulse is dropped. The committed runs pass against the model, and
  the hold-off run compares records as an in-order subsequence with the `LOST` counter.
- One mutant survives in CI: the reset of the single lane's two-stage phase delay in the energy engine
  (`rtl/dpp_energy.sv`, `marker_phase`). The stage is overwritten from `fetch_phase` two cycles after a
  reset, before any operand it selects is marked valid, so no test can see it; the proof did not decide
  it in its time.
- The late change's what-if on the routed base (`runs/whatif.rst`): with the stream pins on the north
  edge and 6.7 ns budgets, `evt_ready` misses by 2.3 ns over 2.4 mm of unbuffered wire; the ADC bus and
  the stream outputs keep 4.2 and 2.2 ns. The late change needs a buffered route down the corridor.

## Using the repository

The tools the project needs are on the `chip` machine image: Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the installed sign-off command `signoff`, which is the
project's sign-off. The kit is sky130A under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the CI checks: model self-test, `signoff --only lock,design,bench,coverage,mutants`, the four-state reset check, and the flow through scan stitching with its checks and the early sign-off |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make flow-place` | synthesis through detailed placement in `build/flow/` |
| `make flow-backend` | clock trees, repair, routing, fill and GDS |
| `make signoff` | the flow to GDS, then `signoff run` on it and the project's own checks: the four-state check, the scan shift flush, utilization, clock insertion delay and skew, and the late change's what-if |

`make test` is the test command that CI runs. At commit `d8b2347` it took 6.7 minutes on this machine's 15 cores from a fresh clone, with exit 0.
`make signoff` has not yet run whole from a clean clone in one go. At commit `5098581` a clean clone took
15 minutes from synthesis through global routing, and its unbounded detailed route was stopped after 2 h
30 min. At commit `c1d1cc2`, from that clone's placed and repaired databases, `make signoff
FLOW_BUILD=build/flow4` took 2 h 48 min: 2 h 13 min for global and detailed routing, antenna repair,
fill and GDS, 31 min for `signoff run`, and 4.6 minutes for the project's checks (`runs/signoff.rst`),
at eight threads. It exits with an error, since the sign-off and the clock report fail.

`build/` is kept out of the repository. Point it at a cache folder by hand if you want results to
survive a fresh checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model and its self-test |
| `tb/`, `tests/` | the testbench, the case generator, generated cases and the four-state check |
| `constraints/` | one SDC per mode |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts, one per stage, and the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, implementation plan and design review |
| `runs/` | the run table, run records and the layout picture |
