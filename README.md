# Eulytite-DPP

Eulytite-DPP (`eulytite_dpp`) is the four-channel adaptive pulse processor of a germanium clover
spectrometer chip. It takes four ADC channels of 14-bit samples at 75 MS/s, finds pulses with three
trigger filters, measures each pulse's energy with a finite-cusp optimum filter whose weights a Levinson
solver recomputes from the measured noise, and sends one 64-bit record per pulse on a valid/ready stream.
It is built flat in sky130A (sky130_fd_sc_hd and ten sky130_sram_macros) at 75 MHz on an L-shaped outline.

![Placed layout at one lane: macros hatched, cell density in orange, the notch at the northeast](runs/place.png)

The block is **not signed off**. The RTL, reference model and testbench are complete and pass, and the
trial netlist is placed on the designed floorplan with setup met at the slow corner. A first clock tree
and repair meet setup and hold before routing but miss the insertion-delay limit. Routing, GDS and the
full sign-off run are the next work.

## Targets and results

Figures come from the runs named, on the RTL of commit `c3589d5` (`LANES` = 1) unless the row says
otherwise. Figures that rest on the SRAMs' typical-only view are estimates.

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Testbench, twelve runs against the reference model | pass | pass, 16 of 16 items | `make bench-check` |
| Fast trigger latency, pin to pin | at most 9 cycles | 9 cycles | `FIGURE trigger_latency`, `+test=workload` |
| Solver refresh of a 128-sample class | at most 50,000 cycles | 33,306 cycles | `FIGURE solve_cycles`, `+test=workload` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | `make bench-check` (commit `71544f7`) |
| Coverage, lines / branches | 90% / 90% | 99.4% / 97.5% | `make bench-check` (commit `71544f7`) |
| No control output unknown after reset (four-state) | pass | pass | `make fourstate` |
| Planned size | about 38,000 cells | 77,803 logic cells (0.61 mm² with scan flops) | `runs/trial_synthesis.rst` |
| Starting utilization over the L, scan flops and taps in | 46% | 45.90% | `make ci-flow`, `scripts/check_floorplan.tcl` |
| Placed setup at ss_100C_1v60, scan, OCV and uncertainty in | WNS at least -0.67 ns for this stage | +0.473 ns timing-driven, +0.145 ns with the default plain placement | `runs/place.rst` |
| Constraints and taps (`signoff --early`) | pass | pass | `make ci-flow` |
| Setup at ss, hold at ss and ff, after the trees and repair, before routing | no negative slack | +0.082 ns setup, +0.143 / +0.030 ns hold | `runs/cts.rst` |
| Setup and hold, routed with parasitics | no negative slack | not run | open |
| Clock insertion delay / skew, `clk` at ss | 3.5 ns / 0.6 ns | **5.73 ns** / 0.51 ns (ff: 2.27 / 0.23 ns) | `runs/cts.rst`, `scripts/clock_report.tcl` |
| Static IR drop per rail | 3% | not run | open |
| DRC, LVS, antennas | clean | not run | open |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the
implementation plan (`doc/implementation.rst`), the design review table (`doc/design_review.rst`), the
full-size RTL, the bit-exact reference model, the self-checking testbench with its generated cases,
mutants and coverage in CI, the four-state reset check, the SDC of both modes, and the flow from synthesis
through scan stitching and placement with its CI checks.

Open, each listed in `signoff/pending` with its figure:

- The clock tree's insertion delay at the slow corner is 5.73 ns against 3.5 ns (`runs/cts.rst`).
- Routing, antenna repair, fill and GDS for the one-lane netlist. The back-end scripts (`flow/cts.tcl`,
  `repair.tcl`, `route.tcl`, `finish.tcl`) are drafts; the tree and repair stages have run, routing has
  not finished.
- The full `signoff run signoff/eulytite_dpp.toml`: gate simulation, equivalence, crossings, timing in
  both modes at every corner, layout, power and IR drop, DRC and LVS.
- The scan shift simulation through every chain, and the late change's what-if.
- The cell count is about twice the plan's 38,000, while the area is close to the plan (see
  `runs/trial_synthesis.rst`).
- The reference model does not count queue slots held by decided pulses that wait for the energy
  engine, which the specification and RTL do, so a run with five or more pulses of one channel inside the
  decision window could differ in which pulse is dropped. The committed runs pass against the model, and
  the hold-off run compares records as an in-order subsequence with the `LOST` counter.
- Gate simulation from random and all-ones starts has not run. The four-state check cannot see an unknown
  clock-gate enable.
- One mutant survives in CI: the reset of the single lane's two-stage phase delay in the energy engine
  (`rtl/dpp_energy.sv`, `marker_phase`). The stage is overwritten from `fetch_phase` two cycles after a
  reset, before any operand it selects is marked valid, so no test can see it; the proof did not decide
  it in its time.

## Using the repository

The tools the project needs are on the `chip` machine image: Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the installed sign-off command `signoff`, which is the
project's sign-off. The kit is sky130A under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the CI checks: model self-test, `signoff --only lock,design,bench,coverage,mutants`, the four-state reset check, and the flow through scan stitching with its checks and the early sign-off |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make flow-place` | synthesis through detailed placement in `build/flow/` |
| `make flow-backend` | clock trees, repair, routing and GDS (draft) |

`make test` is the test command that CI runs. At commit `71544f7` it took 9.5 minutes on this machine's 15 cores from a fresh clone.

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
