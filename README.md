# Eulytite-DPP

Eulytite-DPP (`eulytite_dpp`) is the four-channel adaptive pulse processor of a germanium clover
spectrometer chip. It takes four ADC channels of 14-bit samples at 75 MS/s, finds pulses with three
trigger filters, measures each pulse's energy with a finite-cusp optimum filter whose weights a Levinson
solver recomputes from the measured noise, and sends one 64-bit record per pulse on a valid/ready stream.
It is built flat in sky130A (sky130_fd_sc_hd and ten sky130_sram_macros) at 75 MHz on an L-shaped outline.
The late change `eulytite_dpp_eco` moves the event stream to the north edge and tightens its budgets,
on a copy of the routed base.

![Final layout: macros hatched, cell density in orange, the notch at the northeast](runs/final.png)

**Neither level is signed off, and no layout of the current RTL has ended yet.** Commit `b15ff4b`
changed the register port (a request dropped before its acknowledge can no longer have its acknowledge
answer the next access) and the solver (no weight write and no swap for a channel that the host owns,
a weight pass under way included), as `runs/rtl_freeze.rst` records; the testbench's `cfg_reset` and
`solver` runs fail on the RTL before it and pass on it. `make test` passes at commit `75cb8e7` (bench
16 of 16 items, coverage 99.39% of lines and 97.69% of branches, mutants 30 of 30 and 19 of 20 in
control logic). The tenth full run, `make signoff` on a clean clone of `b15ff4b` started at 08:07 on
2026-12-25, had routed in detail with no violation, passed its antenna stage and was in its repair stage
after routing when this was written; it has no verdict here (`runs/release.rst`). Its global route stage alone took 3 h 45 min
(1 h 45 min in the ninth run), for a second fifty-round route of 2 h 21 min. Both levels still have to be laid out and signed off on this RTL.

Every layout figure below is of the RTL before `b15ff4b`. The last full run on it that ended is the
seventh: one `make signoff` on a clean clone of commit `de8a56f`, at eight threads, with `--record`
(`runs/release.rst`, "The seventh full run"; `runs/signoff.csv`). It ends `SIGNOFF OPEN` on both
levels with one group open each, electrical, listed in `signoff/pending`: `eulytite_dpp` passes 27
groups, clocks and slack (setup +0.049 ns at ss, hold +0.088 ns at ff) among them, with DRC and LVS
clean; `eulytite_dpp_eco` passes 28. Slew is over on 562 pins at ss on the base, 478 of them on the
clock's upper nets; one SRAM output is over its capacitance limit. The project's clock report fails
(insertion 4.594 ns, skew 0.819 ns at ss); the four-state check and the scan flush pass.

The flow's defaults have changed since, each from a trial on the fifth run's placement, signed off
(`runs/closure.rst`): `CTS_NET_SLEW=0.35` (commit `fd303a3`) splits the clock nets whose slew misses
0.35 ns on the tree's global routes; `ROUTE_ECO_ROUNDS=3` with `ROUTE_ECO_LAST_SETUP_MARGIN=0.15`
(commit `e661e05`) adds a third timing-ECO round with its own setup margin. With them, the trial
`flow_g2` ends `SIGNOFF OPEN eulytite_dpp: 28 passed; open: electrical`: setup +0.166 ns at ss, hold
+0.098 ns at ff, clocks (144.96 ps at tt), DRC and LVS pass, and slew is over on 35 pins at ss and 2
at tt, none on the clock's upper nets, with no capacitance miss; its clock report reads 4.367 /
0.773 ns. The late change on that base (trial `eco_g2`) ends `SIGNOFF OPEN eulytite_dpp_eco: 29
passed; open: electrical`, with setup +0.167 ns, `evt_ready` +0.327 ns, hold +0.097 ns, 484 changed
cells, and 65 slew pins at ss (30 beyond the base's, on its rebuilt ready tree's root net). No full run
with these defaults has ended: the eighth (commit `fd303a3`) was stopped in its repair stage, the
ninth (`35b522f`) was lost with the machine that ran it after its first ECO round, and the tenth is
the run on the new RTL above.

## Targets and results

All columns are of the RTL before `b15ff4b`; on the current RTL only the testbench, coverage and mutant figures have been measured (above). Figures that rest on the SRAMs' typical-only view are estimates. "Seventh run": `make signoff` on a
clean clone of `de8a56f` (`/var/cache/eulytite-rel17`, database `build/flow/final.odb`, sign-off
`build/signoff/full` and `build/signoff/eco` there), whose figures equal those of the trial `flow_d1`
(the flow of `884598d` from the fifth run's placement); "fifth run": `make signoff` on a clean clone
of `b675a16`; "late change": the seventh run's `make eco` and its sign-off; `evt_ready`'s figures are
the trial `eco_d1`'s, which the run repeated in its cell count and electrical figures. "Trial
`flow_g2`": the flow's stages from the tree on, at six threads, on the fifth run's placement, with the
defaults of commit `e661e05` (its first two ECO rounds are the trial `flow_f1`'s), and its full `signoff
run` (`runs/closure.rst`); the project's own checks were not run on it.

| Target (specification) | Limit | Base, seventh run `de8a56f` (= trial `flow_d1`) | Base, trial `flow_g2` (defaults of `e661e05`) | Late change, seventh run `de8a56f` | Run |
|---|---|---|---|---|---|
| Testbench, twelve runs against the reference model | pass | pass, 16 of 16 items | pass, 16 of 16 items | same netlist | `make bench-check`, sign-off `bench` |
| Fast trigger latency, pin to pin | at most 9 cycles | 9 cycles | 9 | held by equivalence | `FIGURE trigger_latency`, `+test=workload` |
| Solver refresh of a 128-sample class | at most 50,000 cycles | 33,306 cycles | 33,306 | held by equivalence | `FIGURE solve_cycles`, `+test=workload` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | 30 of 30 / 19 of 20 | pass, 2 of 2 items | sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | 99.4% / 97.5% | 99.4% / 97.5% | | sign-off `coverage` |
| No control output unknown after reset (four-state) | pass | pass | not run on the trial | | `make fourstate` |
| Scan shift flushes every chain | pass | pass, eight chains, 10,311 of 10,311 scan flops | not run on the trial | | `make scan-flush` |
| Planned size | about 38,000 cells | 78,918 cells, buffers and ties aside (sign-off `size`) | 78,918 cells | | `runs/trial_synthesis.rst` |
| Starting utilization over the L, scan flops and taps in | 46% | 45.90% at RTL freeze; 50.82% in the final layout | not run on the trial | | `make ci-flow`, `make project-checks` |
| Outline (die bounding box) | 3,562.24 by 2,399.04 um | 3,562.24 by 2,399.04 um | same | same | sign-off `size` |
| Cells added, removed, resized or moved by the late change | at most 1,200 | | | 484 (sign-off's count, diodes aside); 912 with diodes (`scripts/eco_cell_count.tcl`) | sign-off `goals` |
| Routing, antennas | clean | **clean** | **clean**; **clean** | **clean**; **clean** | sign-off `routing`, `antenna` |
| DRC, LVS | clean | **clean** (0); **clean** | **clean** (0); **clean** | **clean**; **clean** | sign-off `drc`, `lvs` |
| Setup, routed and extracted, both modes | no negative slack | **+0.049 ns** at ss, none failing | **+0.166 ns** at ss, none failing | **+0.046 ns** at ss, none failing; `evt_ready` +0.191 ns | sign-off `slack` |
| Hold, routed and extracted | no negative slack | **+0.088 ns** at ff, none failing at any corner | **+0.098 ns** at ff, none failing | **+0.086 ns** at ff, none failing | sign-off `slack` |
| Late budget: `evt_ready` at 6.7 ns | no negative slack | | | **+0.228 ns** at ss (flow's interface report; -1.171 ns on the base under the late budgets) | `make eco` |
| Clock insertion delay / skew, `clk`, ss | 3.5 ns / 0.6 ns | **4.594** / **0.819 ns** routed (the final stage's report) | **4.367** / **0.773 ns** (the final stage's report) | frozen tree | `scripts/clock_report.tcl` |
| Clock slew at register clock pins, tt | 150 ps | **145.72 ps**, none of 10,311 pins over | **144.96 ps**, none of 10,311 pins over | passes (the frozen tree) | sign-off `clocks` |
| Port registers from the mean clock arrival | 0.5 ns | **0.368 ns** at ss, none over at any corner | **0.330 ns** at ss | passes | sign-off `clocks` |
| Slew / capacitance at ss | Liberty and SDC limits | **562** / **1** pins (478 of the slew pins on the clock's upper nets) | **35** / **0** pins (2 at tt; none on the clock's upper nets) | 596 / 1 | sign-off `electrical` |
| Static IR drop per rail | 3% | 0.72% worst rail (13.0 mV) at 153.2 mW, typical corner (estimate) | 0.73% (13.1 mV) at 154.3 mW | | sign-off `ir` |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the
implementation plan (`doc/implementation.rst`), the design review table (`doc/design_review.rst`), the
full-size RTL (frozen, with two changes after the freeze, the second not yet laid out: `runs/rtl_freeze.rst`), the bit-exact reference model, which now counts the queue slots that decided
pulses hold while they wait for the energy engine, the self-checking testbench with its generated
cases (the hold-off run compares every record one for one with the model), mutants and coverage in CI,
the four-state reset check, the scan shift flush, the SDC of both modes, the flow from synthesis to GDS,
the late change as a scripted stage on a copy of the routed base with its cell count, the open-net
check of extracted parasitics (`scripts/spef_opens.py`, self-test in CI), the hand-off
views of both levels (`make handoff`), and the integration guide (`doc/integration.rst`).

On the base, the sign-off command passes routing, antennas, DRC, LVS, parasitics, equivalence with the
synthesized netlist and the RTL, gate simulation, crossings, placement, macros, the power grid, IR drop,
corners, the SDC audit, constrained paths and exceptions, and in the fifth run setup and hold in both
modes at every corner, whose check failed there only on its stale pending row. In the seventh run and the trial `flow_d1`
(the flow of commit `884598d`) it passes these and clocks in full as well: clock slew at tt 145.72 ps at
worst, none of 10,311 register clock pins over 150 ps, port registers within 0.368 ns at ss. The
trial `flow_g2` (the defaults of commit `e661e05`) passes all of them too, with setup +0.166 ns and
hold +0.098 ns; electrical is its only open group. The detailed route converges to no violation and no
open.

Open, each listed in `signoff/pending` with its figure and cause:

- The clock tree's insertion delay and skew: 4.367 ns and 0.773 ns at ss in the trial `flow_g2`
  (4.594 and 0.819 ns in the seventh run, 4.683 and 0.932 ns in the fifth), against 3.5 and 0.6 ns,
  after seven trees (`runs/cts_trunk.rst`), the clock trial's settings and `CTS_NET_SLEW`. The skew
  grows through the antenna stage and the reroute of all upper clock nets, which each detailed route
  leaves partly open without counting a violation (`runs/closure.rst`). Clock slew and the port
  registers pass.
- Slew on 35 pins at ss and 2 at tt in the trial `flow_g2` (562 pins and one capacitance miss in the
  seventh run, 478 of those pins on the clock's upper nets, which `CTS_NET_SLEW` now splits). The pins
  left lie on 25 signal nets of 100 to 400 um between their pins that are routed 1.1 to 1.7 mm around
  congestion north of the histogram SRAMs, or that reach those SRAMs' top-edge met4 inputs along the
  SRAM's edge, and on one gated-clock root net at 0.505 ns. Each ECO round's detour step
  (`flow/detour_buffers.tcl`) buffers along the path through the rows and leaves nets shorter than its
  400 um pitch; `ROUTE_ECO_ROUTED_DETOURS` buffers along the routed wire instead, and in the trial
  `flow_g3` took the pins to 22 but missed setup by 0.176 ns on a path through its buffers, so it stays
  off (`runs/closure.rst`). Keeping the detour buffers 25 um off the macros and sizing up the drivers
  that `repair_design` leaves (`ROUTE_ECO_DETOUR_HALO`, `ROUTE_ECO_UPSIZE`, trial `flow_h1`) left the
  detours as they were, 47 pins at ss, and a setup miss of 0.126 ns on a `buf_1` that the last round's
  setup repair put on an unrouted 722 um net; both stay off. Routing the detoured nets again alone
  through the incremental global router did not work in a probe (their guides came back unchanged).
  The congestion itself needs a placement change and a whole run.
- The late change: on the trial `flow_d1`'s base its own ready tree's root net (an `inv_16` driving
  16 `buf_8` over about 1.3 mm) added 31 slew pins at ss, up to 0.756 ns, to the base's; the rest of
  its misses are the base's. Shared roots (`eco_f1`, `eco_f2`) and a level of mid buffers (`eco_g1`)
  cost `evt_ready` more margin than it has (`runs/eco.rst`). On the fifth run's base (commit `df59f35`) it missed setup by 0.013 ns on a base path;
  on the trial's base setup passes at +0.046 ns.
- The late change's `[frozen]` exceptions name the base cells that it moves, sizes or deletes. They
  come from the placement and repair stages, which the trial shares with the fifth run, so the list
  held on both bases; a base placed anew, as the current RTL's will be, may name them otherwise.
- No layout of the RTL of `b15ff4b` has ended, so neither level is laid out or signed off on the
  current RTL.
- The hand load of weights (interface description, Registers) reads `BANK_SELECT` no sooner than 2 us
  after `HOST_OWN` is acknowledged, because a swap that the solver requested before then can still wait
  for a running energy job of its class. No testbench run sends pulses of that class during a hand
  load, so that wait is not exercised.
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
- Timing-driven global placement is on by default since commit `7fbb6fd` (16 minutes in the fourth run); CI's short flow places plainly.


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
`CTS_LEAF_SPAN`, `CTS_PORT_WINDOW`, `CTS_HUB_PARTS`) are the defaults since commit `52320a2`, and the
fourth full run used them, with leaves split from 200 um. `ROUTE_ECO_ROUNDS=2`, a second ECO round on
the first round's rerouted database, is the default since commit `b675a16`, and the fifth full run
closed setup and hold with it. `CTS_MOVE_OFF_MACROS=3` is the default since the record of the trial
`flow_c4`, and `ROUTE_ECO_DETOUR_PITCH=400` (buffers along the detours of the nets that miss a slew or
capacitance limit, in each ECO round) since commit `9fca512`; the trial `flow_d1` used both, and its
sign-off passed clocks and cut the slew misses from 2,436 to 562, and the seventh full run (commit
`de8a56f`) repeated that. `CTS_NET_SLEW=0.35` (splitting the clock nets whose slew misses it on the
tree's global routes) is the default since commit `fd303a3`, and `ROUTE_ECO_ROUNDS=3` with
`ROUTE_ECO_LAST_SETUP_MARGIN=0.15` since commit `e661e05`; the trials `flow_f1` and `flow_g2` used them
(above). `ROUTE_ECO_ROUTED_DETOURS` (off) and the late change's `ECO_READY_ROOT_LOADS` and
`ECO_READY_MID_PARTS` (off) are options whose trials are recorded in `runs/closure.rst` and
`runs/eco.rst`.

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
| `make flow-backend` | clock trees, repair, global, detailed and antenna routing, repair after routing, fill and GDS, with three rounds of the timing ECO, each followed by a clock reroute (`ROUTE_ECO=0` leaves them out, `ROUTE_ECO_ROUNDS=1` or `2` runs fewer) |
| `make signoff` | the flow to GDS, `signoff run` on it and the project's own checks (four-state, scan flush, utilization, clock insertion delay and skew), the late change's what-if, and beside these the late change and its `signoff run`, then the hand-off views of both levels |
| `make eco` / `make eco-signoff` | the late change on a copy of the routed base, and its sign-off |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |

`make test` is the test command that CI runs. At commit `75cb8e7` it took 8.6 minutes on this
machine's 15 cores from a fresh clone, beside a layout run, with exit 0.

The fifth full run (`runs/release.rst`) took 3 hours 23 minutes for the flow from synthesis to GDS,
with two ECO rounds, while a six-thread trial shared the machine, 44 minutes for the base's `signoff
run`, 5 minutes for the four-state check, scan flush, project checks and what-if, and 13 minutes for
the late change, at eight threads. The fourth full run took 2 hours 13 minutes for the flow from the repair stage to
GDS (its first clone had placed and built the trees in 24 minutes), 36 minutes for the base's `signoff
run`, 12 minutes for the late change and 38 minutes for its `signoff run`, at eight threads.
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
