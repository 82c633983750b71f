# Eulytite-DPP

Eulytite-DPP (`eulytite_dpp`) is the four-channel adaptive pulse processor of a germanium clover
spectrometer chip. It takes four ADC channels of 14-bit samples at 75 MS/s, finds pulses with three
trigger filters, measures each pulse's energy with a finite-cusp optimum filter whose weights a Levinson
solver recomputes from the measured noise, and sends one 64-bit record per pulse on a valid/ready stream.
It is built flat in sky130A (sky130_fd_sc_hd and ten sky130_sram_macros) at 75 MHz on an L-shaped outline.
The late change `eulytite_dpp_eco` moves the event stream to the north edge and tightens its budgets,
on a copy of the routed base.

![Final layout: macros hatched, cell density in orange, the notch at the northeast](runs/final.png)

**Neither level is signed off.** Release 1.0 is one `make signoff` on a clean clone of commit
`5a86e2f`, which built both levels and their hand-off views in one go in 4 hours 2 minutes
(`runs/release.rst`). A second full `make signoff`, on a clean clone of commit `5018818` with the
closure trials' settings as the flow's defaults, ran in 3 hours 45 minutes; its late-change sign-off
step was killed by the out-of-memory killer and was run again alone on the same databases
(`runs/release.rst`). The sign-off command gives `SIGNOFF OPEN` for the base in both runs: routing,
antennas, DRC and LVS are clean, and slack, clocks and electrical stay open. Every miss is listed in
`signoff/pending` and below. The RTL is frozen at commit `c3589d5` (`runs/rtl_freeze.rst`).

The base's figures below are the second run's, at commit `5018818`, with release 1.0's in brackets,
and the third run's. A third full `make signoff`, on a clean clone of commit `d73aa53` with the timing
ECO on the routed database on by default (`ROUTE_ECO = 1`), ran in 4 hours 43 minutes and gave
`SIGNOFF OPEN` for both levels (`runs/release.rst`); its final database is byte for byte the ECO trial's
(`build/flow_e3`), so the third-run column holds both. A clock trial after it (`build/flow_c3`, commit
`510f505`'s settings from the same placement, `runs/closure.rst`) closed the port registers and took the
clock slew to 151.6 ps on 61 pins, at a worse setup; its settings are not the defaults yet. The
figures in this README come from those runs, recorded at commit `510f505` and after.

## Targets and results

Figures that rest on the SRAMs' typical-only view are estimates. "Second run" is `make signoff` on a
clean clone of `5018818` (database `build/flow/final.odb` there); "third run" is `make signoff` on a
clean clone of `d73aa53`, whose final database is byte for byte the ECO trial `build/flow_e3` (the
second run's `route_repair.odb` through the timing ECO and the clock reroute); the late change is the
second run's (`make eco` in the run, its sign-off step run again alone), with release 1.0's in brackets;
the third run's late change is in `runs/release.rst` (708 cells, `evt_ready` -1.499 ns).

| Target (specification) | Limit | Base, second run `5018818` [release 1.0] | Base, third run `d73aa53` (ECO on) | Late change `eulytite_dpp_eco`, second run [1.0] | Run |
|---|---|---|---|---|---|
| Testbench, twelve runs against the reference model | pass | pass, 16 of 16 items | pass | same netlist | `make bench-check`, sign-off `bench` |
| Fast trigger latency, pin to pin | at most 9 cycles | 9 cycles | | held by equivalence | `FIGURE trigger_latency`, `+test=workload` |
| Solver refresh of a 128-sample class | at most 50,000 cycles | 33,306 cycles | | held by equivalence | `FIGURE solve_cycles`, `+test=workload` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | | | sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | 99.4% / 97.5% | | | sign-off `coverage` |
| No control output unknown after reset (four-state) | pass | pass (9,397 cycles, 97 records) | | | `make fourstate` |
| Scan shift flushes every chain | pass | pass: eight chains of 1,431 to 1,437 and 123 flops on the routed netlist | | | `make scan-flush` |
| Planned size | about 38,000 cells | 77,803 logic cells (0.61 mm² with scan flops) | | +604 / -36 cells | `runs/trial_synthesis.rst` |
| Starting utilization over the L, scan flops and taps in | 46% | 45.90% (50.78% in the final layout [50.56%]) | | | `make ci-flow`, `make project-checks` |
| Outline (die bounding box) | 3,562.24 by 2,399.04 um | 3,562.24 by 2,399.04 um | same | same | sign-off `size` |
| Cells added, removed, resized or moved by the late change | at most 1,200 | | | 706 (706 on the second run's base too) | `scripts/eco_cell_count.tcl` |
| Routing (router's violations, opens) | clean | **clean**: 0 violations, parasitics on every net | **clean** | 0 violations | sign-off `routing`, `parasitics` |
| Antennas | clean | **clean** | **clean** | **clean** | sign-off `antenna` |
| DRC, LVS | clean | DRC **clean**; LVS **clean** | **clean**; **clean** | DRC **clean**; LVS **clean** | sign-off `drc`, `lvs` |
| Setup, routed and extracted, both modes | no negative slack | **-2.737 ns** at ss on 111 endpoints [-2.550 on 104] | **-2.164 ns** on 81 | **-2.781 ns** at ss on 198 endpoints [-2.547 on 191] | sign-off `slack` |
| Hold, routed and extracted | no negative slack | **-0.203 ns** at ss, **-0.221** at tt, **-0.173** at ff [-0.264, -0.313, -0.243] | +0.053 at ss, **-0.033** at tt (1 endpoint), **-0.026** at ff (40) | **-0.127** at ss, **-0.169** at tt, **-0.154** at ff [-0.226, -0.291, -0.229] | sign-off `slack` |
| Late budgets: `evt_ready`, stream outputs, ADC bus at 6.7 ns | no negative slack | | | `evt_ready` **-1.474 ns** (82 endpoints), outputs +2.885 ns, ADC +4.453 ns setup at ss (flow's interface report) [-1.404, +2.758, +4.822] | `runs/eco.rst`, `runs/release.rst` |
| Clock insertion delay / skew, `clk`, ss | 3.5 ns / 0.6 ns | **5.312 ns** / **1.114 ns** routed [5.526 / 1.411]; 5.013 / 0.748 ns after the antenna stage | **5.261** / **1.044 ns** (flow's report) | **5.490 ns** / **1.369 ns** routed | `scripts/clock_report.tcl` |
| Clock insertion delay / skew, `clk`, ff | 3.5 ns / 0.6 ns | 1.992 ns / 0.474 ns [2.081 / 0.573] | | | `scripts/clock_report.tcl` |
| Clock slew at register clock pins, tt | 150 ps | **628 ps** on 209 of 10,172 pins [840 ps on 286] | **623 ps** on 213 | | sign-off `clocks` |
| Port registers from the mean clock arrival | 0.5 ns | **0.576 ns**, 3 of 164 over at ss [0.760, 11] | **0.572 ns**, 3 | | sign-off `clocks` |
| Slew / capacitance at ss | Liberty and SDC limits | **4,006 pins** over slew (worst 4.32 ns), **22** over capacitance (worst 538 fF) [4,711 and 28] | **3,348** / **9** | | sign-off `electrical` |
| Static IR drop per rail | 3% | 0.73% worst rail (13.1 mV) at 152.0 mW, typical corner (estimate) | 0.73% | | sign-off `ir` |


Clock trial `build/flow_c3` (the third run's placement, `CTS_MOVE_OFF_MACROS=2 CTS_LEAF_SPAN=250
CTS_PORT_WINDOW=0.25 CTS_HUB_PARTS=4`, scan-enable repair after the trees; `signoff run --out
build/signoff_c3`, `SIGNOFF FAIL` on `record` only, since the recorded figures are the third run's):

| Target | Limit | Third run | Clock trial |
|---|---|---|---|
| Clock slew at register clock pins, tt | 150 ps | 623 ps on 213 pins | **151.6 ps** on 61 pins |
| Port registers from the mean clock arrival | 0.5 ns | 0.572 ns, 3 of 164 | 0.432 ns, none over, at every corner |
| Setup at ss | no negative slack | -2.164 ns on 81 endpoints | **-3.237 ns** on 11 |
| Hold at ss / tt / ff | no negative slack | +0.053 / -0.033 / -0.026 ns | pass / **-0.058** / **-0.069** ns |
| Slew / capacitance at ss | Liberty and SDC limits | 3,348 / 9 pins | 3,079 / 51 pins (SRAM outputs) |
| Clock insertion / skew, ss (project report) | 3.5 / 0.6 ns | 5.261 / 1.044 ns | 5.374 / 1.025 ns |
| Routing, antennas, DRC, LVS | clean | clean | clean |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the
implementation plan (`doc/implementation.rst`), the design review table (`doc/design_review.rst`), the
full-size RTL (frozen), the bit-exact reference model, which now counts the queue slots that decided
pulses hold while they wait for the energy engine, the self-checking testbench with its generated
cases (the hold-off run compares every record one for one with the model), mutants and coverage in CI,
the four-state reset check, the scan shift flush, the SDC of both modes, the flow from synthesis to GDS,
the late change as a scripted stage on a copy of the routed base with its cell count, the open-net
check of extracted parasitics (`scripts/spef_opens.py`, self-test in CI), the hand-off
views of both levels (`make handoff`), and the integration guide (`doc/integration.rst`).

On the base, the sign-off command passes routing, antennas, LVS, parasitics, equivalence with the
synthesized netlist and the RTL, gate simulation, crossings, placement, macros, the power grid, IR drop,
corners, the SDC audit, constrained paths and exceptions. The detailed route converges to no violation
and no open.

Open, each listed in `signoff/pending` with its figure and cause:

- Setup after routing, -2.164 ns at ss on 81 endpoints in the third run (-2.737 ns on 111 in the second, -2.550 ns in release 1.0).
  The worst paths run from the one sample counter that the whole block shares, which flat synthesis
  keeps in channel 0's front end, to channel 3 across the die, and one net on them, 567 um from end
  to end, is routed over 3.68 mm, mostly on met1 and met2, as the fifty-round global route guided it;
  the critical-net global route did not keep it off that detour. The timing ECO after routing took
  setup to -2.164 ns on 81 endpoints and hold to -0.033 ns on one endpoint at tt and -0.026 ns on 40
  at ff in a trial signed off on its own; the repair cannot mend the detour (`runs/closure.rst`).
  Hold misses by up to 0.22 ns in the second run.
- The clock tree: 5.31 ns of insertion and 1.11 ns of skew at ss routed in the second run (5.53 and
  1.41 ns in release 1.0), against 3.5 and 0.6 ns, after seven trees (`runs/cts_trunk.rst`). With the
  clock guides kept through the antenna stage the skew was 0.75 ns after it; the repair stage then
  routes all upper clock nets again among the routed signals, since detailed routing leaves some of
  them open without counting a violation (14 in the second run, 98 after the ECO's route), and the
  skew grows (`runs/closure.rst`). Clock slew at tt is up to 623 ps on 213 register clock pins, and
  3 port registers lie up to 0.572 ns from the mean arrival in the third run; the clock trial
  `flow_c3` (third attempt) closed the port registers and left 61 pins at up to 151.6 ps.
- Slew on 3,348 pins and capacitance on 9 at ss in the third run (4,006 and 22 in the second). The worst is the scan enable of a
  region's clock gate (4.32 ns), a constant net that the repair after the trees passed over (repaired
  in the clock trial); the capacitance misses that remain at every corner are SRAM outputs.
  `repair_design` after the trees did not hold against the fifty-round route's detours, and the
  timing ECO left 3,348 and 9.
- The late change misses its `evt_ready` budget by 1.404 ns routed: the pin move costs 1.95 ns against
  the base, and the ready logic behind the first inverter stays where the base put it (`runs/eco.rst`).
  The change inherits the base's other misses.
- The cell count is about twice the plan's 38,000, while the area is close to the plan
  (`runs/trial_synthesis.rst`).
- One mutant survives in CI: the reset of the single lane's two-stage phase delay in the energy engine
  (`rtl/dpp_energy.sv`, `marker_phase`). The stage is overwritten from `fetch_phase` two cycles after a
  reset, before any operand it selects is marked valid, so no test can see it.
- The four-state check cannot see an unknown clock-gate enable; the sign-off command's gate simulation
  from random and all-ones starts passes.
- Power-up requires `rst_n` to stay low until `cfg_rst_n` has acted (interface description, Resets).
- The event output has one clock gate per FIFO row (16 beyond the plan's list), because the flow keeps
  enable flops out of synthesis.
- Timing-driven global placement is off by default, since it took 32 to 44 minutes.


## After the release

The closure trials after the release (`runs/closure.rst`) traced the routed clock skew and tried fixes
on copies of the release databases. Commit `5018818` made these settings the flow's defaults, and the
second full run used them all:

| Setting | What it does | Result |
|---|---|---|
| `ROUTE_CRITICAL_NETS=10`, `ROUTE_RESISTANCE_AWARE=1` | slack-aware fifty-round global route | trial: setup after the antenna stage -2.523 to -1.034 ns (`flow_c2`); second run: -2.719 ns there, the detour above |
| `ROUTE_KEEP_CLOCK_GUIDES=1` | puts the upper clock nets' guides back after every antenna repair | second run: clk skew after the antenna stage 0.748 ns (1.167 in release 1.0), 1.114 ns after the repair stage |
| `REPAIR_DESIGN=1` | `repair_design` after the trees, 20% margins | routed slew misses 4,711 to 4,006, capacitance 28 to 22 |
| `ROUTE_ANTENNA_ROUTES=fifty` | diodes on the fifty-round routes before detailed routing | every detailed route of the second run ended with 0 violations |
| `CTS_MOVE_OFF_MACROS=1` | tree cells on an SRAM, and leaf buffers over 150 um from their registers, go to their loads' centre | the leaf net shorted to an SRAM that had stopped two runs routed clean; worst clock slew 840 to 628 ps |

`ROUTE_REPAIR_CLOCKS=open` stays off (routing only the open nets again left 74 open, `flow_t5`).
`ROUTE_ECO`, the timing ECO on the routed database (`flow/route_eco.tcl`) followed by a reroute of the
upper clock nets that its detailed route leaves open, is on by default since commit `d73aa53`; the third
full run used it and reached the ECO trial's database byte for byte. Its route check was seen to fail on
a one-round route (`runs/closure.rst`). The clock trial's settings (`CTS_MOVE_OFF_MACROS=2`,
`CTS_LEAF_SPAN`, `CTS_PORT_WINDOW`, `CTS_HUB_PARTS`) stay off by default until a whole run has used them.

The project's own open-net check, `scripts/spef_opens.py`, guards the repair stage and the ECO's clock
reroute: it found the upper clock nets that detailed routing leaves open without a router violation.

## Using the repository

The tools the project needs are on the `chip` machine image: Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the installed sign-off command `signoff`, which is the
project's sign-off. The kit is sky130A under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the CI checks: model self-test, the open-net check's self-test, `signoff --only lock,design,bench,coverage,mutants`, the four-state reset check, and the flow through scan stitching with its checks and the early sign-off |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make flow-place` | synthesis through detailed placement in `build/flow/` |
| `make flow-backend` | clock trees, repair, global, detailed and antenna routing, repair after routing, fill and GDS, with the timing ECO and its clock reroute (`ROUTE_ECO=0` leaves them out) |
| `make signoff` | the flow to GDS, `signoff run` on it and the project's own checks (four-state, scan flush, utilization, clock insertion delay and skew), the late change's what-if, the late change and its `signoff run`, and the hand-off views of both levels |
| `make eco` / `make eco-signoff` | the late change on a copy of the routed base, and its sign-off |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |

`make test` is the test command that CI runs. At commit `0cd4f9e` it took 8.0 minutes on this
machine's 15 cores from a fresh clone, with exit 0.

`make signoff` ran whole in one go at commit `5a86e2f` (`runs/release.rst`), at eight threads, in
4 hours 2 minutes on a machine that trial runs shared, and at commit `5018818` in 3 hours 45 minutes:
2 hours 30 minutes for the flow to GDS (5 minutes to placement, 12 for the trees and repair, 42 of
global and 33 of detailed routing, 25 for the antenna stage, 29 for the repair stage after routing, 2
for fill and extraction), 35 minutes for the base's `signoff run`, 4 minutes for the four-state
check, scan flush, project checks and what-if, 14 minutes for the late change, and 16 minutes for the
hand-off views; its late change's `signoff run` was killed for want of memory after 5 minutes while
two trial runs shared the machine, and was run again alone. It exits with an error, since the clock
report fails and the sign-off is not PASS.

`build/` is kept out of the repository. Point it at a cache folder by hand if you want results to
survive a fresh checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model and its self-test |
| `tb/`, `tests/` | the testbench, the case generator, generated cases and the four-state check |
| `constraints/` | one SDC per mode |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts, one per stage, the hand-off views, and the project's own checks |
| `eco/` | the late change's scripts and its SDC |
| `signoff/` | the sign-off configurations of both levels, the locked limits and the pending list |
| `doc/` | specification, interface, implementation plan, design review, late change and integration guide |
| `runs/` | the run table, run records and the layout picture |
