# Eulytite-DPP

Eulytite-DPP (`eulytite_dpp`) is the four-channel adaptive pulse processor of a germanium clover
spectrometer chip. It takes four ADC channels of 14-bit samples at 75 MS/s, finds pulses with three
trigger filters, measures each pulse's energy with a finite-cusp optimum filter whose weights a Levinson
solver recomputes from the measured noise, and sends one 64-bit record per pulse on a valid/ready stream.
It is built flat in sky130A (sky130_fd_sc_hd and ten sky130_sram_macros) at 75 MHz on an L-shaped outline.
The late change `eulytite_dpp_eco` moves the event stream to the north edge and tightens its budgets,
on a copy of the routed base.

![Final layout: macros hatched, cell density in orange, the notch at the northeast](runs/final.png)

**Release 1.0. Neither level is signed off.** One `make signoff` on a clean clone of commit
`5a86e2f` built both levels and their hand-off views in one go, in 4 hours 2 minutes at eight threads
(`runs/release.rst`). The sign-off command gives `SIGNOFF OPEN` for both: routing, antennas, DRC and
LVS are clean on both, and slack, clocks and electrical stay open. The late change also misses its
`evt_ready` budget. Every miss is listed in `signoff/pending` and below. The RTL is frozen at commit
`c3589d5` (`runs/rtl_freeze.rst`).

The figures below are those of that run, at commit `5a86e2f`. Later commits add the settings that
the closure trials after the release used, each off by default, and an open-net check after the
repair stage; none of them has been through a whole `make signoff` to the end (`runs/closure.rst`,
and "After the release" below).

## Targets and results

Layout figures come from the release run (`runs/release.rst`: `make signoff` on a clean clone of
commit `5a86e2f`, database `build/flow/final.odb`), the late change's from its `make eco` and
`make eco-signoff` steps.
Figures that rest on the SRAMs' typical-only view are estimates.

| Target (specification) | Limit | Base `eulytite_dpp` | Late change `eulytite_dpp_eco` | Run |
|---|---|---|---|---|
| Testbench, twelve runs against the reference model | pass | pass, 16 of 16 items | same netlist | `make bench-check`, sign-off `bench` |
| Fast trigger latency, pin to pin | at most 9 cycles | 9 cycles | held by equivalence | `FIGURE trigger_latency`, `+test=workload` |
| Solver refresh of a 128-sample class | at most 50,000 cycles | 33,306 cycles | held by equivalence | `FIGURE solve_cycles`, `+test=workload` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | | sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | 99.4% / 97.5% | | sign-off `coverage` |
| No control output unknown after reset (four-state) | pass | pass (9,397 cycles, 97 records) | | `make fourstate` |
| Scan shift flushes every chain | pass | pass: eight chains of 1,431 to 1,437 and 123 flops on the routed netlist | | `make scan-flush` |
| Planned size | about 38,000 cells | 77,803 logic cells (0.61 mm² with scan flops) | +604 / -36 cells | `runs/trial_synthesis.rst` |
| Starting utilization over the L, scan flops and taps in | 46% | 45.90% (50.56% in the final layout) | | `make ci-flow`, `make project-checks` |
| Outline (die bounding box) | 3,562.24 by 2,399.04 um | 3,562.24 by 2,399.04 um | same | sign-off `size` |
| Cells added, removed, resized or moved by the late change | at most 1,200 | | 706 | `scripts/eco_cell_count.tcl` |
| Routing (router's violations, opens) | clean | **clean**: 0 violations, parasitics on every net | 0 violations | sign-off `routing`, `parasitics` |
| Antennas | clean | **clean** | **clean** | sign-off `antenna` |
| DRC, LVS | clean | DRC **clean**; LVS **clean** | DRC **clean**; LVS **clean** | sign-off `drc`, `lvs` |
| Setup, routed and extracted, both modes | no negative slack | **-2.550 ns** at ss on 104 endpoints | **-2.547 ns** at ss on 191 endpoints | sign-off `slack` |
| Hold, routed and extracted | no negative slack | **-0.264 ns** at ss, **-0.313 ns** at tt, **-0.243 ns** at ff | **-0.226 ns** at ss, **-0.291 ns** at tt | sign-off `slack` |
| Late budgets: `evt_ready`, stream outputs, ADC bus at 6.7 ns | no negative slack | | `evt_ready` **-1.404 ns** (82 endpoints), outputs +2.758 ns, ADC +4.822 ns setup at ss | `runs/eco.rst` |
| Clock insertion delay / skew, `clk`, ss | 3.5 ns / 0.6 ns | **5.526 ns** / **1.411 ns** routed (4.860 / 0.518 ns on global routes) | **5.490 ns** / **1.369 ns** routed (tree cells frozen, upper nets routed again) | `scripts/clock_report.tcl` |
| Clock insertion delay / skew, `clk`, ff | 3.5 ns / 0.6 ns | 2.081 ns / 0.573 ns | | `scripts/clock_report.tcl` |
| Clock slew at register clock pins, tt | 150 ps | **840 ps** on 286 of 10,172 pins | | sign-off `clocks` |
| Port registers from the mean clock arrival | 0.5 ns | **0.760 ns**, 11 of 164 over at ss | | sign-off `clocks` |
| Slew / capacitance at ss | Liberty and SDC limits | **4,711 pins** over slew (worst 6.49 ns), **28** over capacitance (worst 1,058 fF) | | sign-off `electrical` |
| Static IR drop per rail | 3% | 0.73% worst rail (13.1 mV) at 151.7 mW, typical corner (estimate) | | sign-off `ir` |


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

- Setup after routing, -2.550 ns at ss on 104 endpoints. The fifty congestion rounds of the global
  route detour long nets onto met1 and met2 (one two-pin net 568 um long got 3.9 mm of guides), and the
  timing repair had seen only the five-round routes. The critical-net global route
  (`ROUTE_CRITICAL_NETS`) took routed setup after the antenna stage from -2.523 to -1.034 ns in a
  trial; the repair after routing did not converge its detailed route (`runs/closure.rst`). Hold
  misses by up to 0.31 ns, after the upper clock nets were routed again.
- The clock tree: 5.53 ns of insertion and 1.41 ns of skew at ss routed, against 3.5 and 0.6 ns, after
  seven trees; 4.86 and 0.52 ns on global routes (`runs/cts_trunk.rst`). The growth from global
  routes was traced: the antenna stage's incremental routes moved rerouted upper clock nets onto met1
  and met2 (the east hub net from 0.2 to 5.1 mm there), and the repair stage's routing of all 433
  upper clock nets among the routed signals added more. Keeping their guides through the antenna stage
  took the skew after it from 1.17 to 0.97 ns in a trial, and the repair stage gave it back (1.43 ns);
  routing only the open nets there left 74 nets open (`runs/closure.rst`). The routed tree has up to
  840 ps of slew at a register clock pin at tt (a leaf buffer 490 um from its registers), and 11 port
  registers lie up to 0.76 ns from the mean arrival.
- Slew on 4,711 pins and capacitance on 28 at ss. The worst are the enables of the clock gates that the
  tree stage clones by region, which run from one driver to clones up to 2.2 mm apart; the rest are
  nets that the routing detoured and that no repair after routing mended. `REPAIR_DESIGN` repairs
  them after the trees (427 buffers on the release tree), not yet routed to the end.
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
on copies of the release databases. Each setting is a make variable whose default is the release
run's, so that `make signoff` at the current commit runs the release's flow with the open-net check
below added; it has not been run whole at the current commit:

| Setting | What it does | Trial result |
|---|---|---|
| `ROUTE_CRITICAL_NETS=10`, `ROUTE_RESISTANCE_AWARE=1` | slack-aware fifty-round global route | setup after the antenna stage -2.523 to -1.034 ns (`flow_c2`) |
| `ROUTE_KEEP_CLOCK_GUIDES=1` | puts the upper clock nets' guides back after every antenna repair | clk skew after the antenna stage 1.167 to 0.966 ns, 1.427 ns after the repair stage (`flow_t4`) |
| `ROUTE_REPAIR_CLOCKS=open` | routes only the open nets again after routing | 74 open nets: does not work (`flow_t5`) |
| `REPAIR_DESIGN=1` | `repair_design` after the trees, 20% margins | 3,379 slew violations found, 427 buffers; setup on global routes -0.009 ns (`flow_t3`) |
| `ROUTE_ANTENNA_ROUTES=fifty` | diodes on the fifty-round routes before detailed routing | 887 antenna violations after detailed routing against 1,021 (run of `27609fe`) |
| `CTS_MOVE_OFF_MACROS=1` | tree cells on an SRAM, and leaf buffers over 150 um from their registers, go to their loads' centre | against the leaf net shorted to an SRAM that stopped the run of `27609fe` and `flow_t6`; tree built, not routed (`flow_t7`) |

A whole `make signoff` of commit `27609fe`, with the first five on, stopped in the antenna stage on
that short, and so did `flow_t6`, with all six on: the tree builder itself had put the net's buffer
above the RAM, away from its six registers. `CTS_MOVE_OFF_MACROS` now also moves leaf buffers that stand
more than 150 um from their registers (123 on the release placement, that buffer among them); that
tree has been built and balanced but not routed. No run has yet taken all six through routing.

The project's own open-net check, `scripts/spef_opens.py`, now guards the repair stage after routing:
it found the 11 upper clock nets that the release run's antenna stage left open without a router
violation, and it passes on the release's repaired and final databases.

## Using the repository

The tools the project needs are on the `chip` machine image: Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the installed sign-off command `signoff`, which is the
project's sign-off. The kit is sky130A under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the CI checks: model self-test, the open-net check's self-test, `signoff --only lock,design,bench,coverage,mutants`, the four-state reset check, and the flow through scan stitching with its checks and the early sign-off |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make flow-place` | synthesis through detailed placement in `build/flow/` |
| `make flow-backend` | clock trees, repair, global, detailed and antenna routing, repair after routing, fill and GDS |
| `make signoff` | the flow to GDS, `signoff run` on it and the project's own checks (four-state, scan flush, utilization, clock insertion delay and skew), the late change's what-if, the late change and its `signoff run`, and the hand-off views of both levels |
| `make eco` / `make eco-signoff` | the late change on a copy of the routed base, and its sign-off |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |

`make test` is the test command that CI runs. At commit `0cd4f9e` it took 8.0 minutes on this
machine's 15 cores from a fresh clone, with exit 0.

`make signoff` ran whole in one go at commit `5a86e2f` (`runs/release.rst`), at eight threads, in
4 hours 2 minutes on a machine that trial runs shared: 2 hours 4 minutes for the flow to GDS (6 minutes
to placement, 12 for the trees and repair, 27 of global and 29 of detailed routing, 22 for the
antenna stage, 25 for the repair stage after routing, 3 for fill, extraction and GDS), 39 minutes for
the base's `signoff run`, 4 minutes for the four-state check, scan flush, project checks and
what-if, 15 minutes for the late change, 44 minutes for its `signoff run` and 16 minutes for the
hand-off views. It exits with an error, since the clock report fails and the sign-off is not PASS.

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
